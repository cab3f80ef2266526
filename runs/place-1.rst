place-1: first pass of the flow scripts
=======================================

The scripts from synthesis to placement were first run while the walkers, walk cache, dispatcher, ACE port,
invalidate engine and contexts were still port lists with outputs tied to zero. Synthesis therefore removed most of
the back half, and the run placed 39,806 cells with 8,152 scan flops in a 356.8 x 181.4 um core.

It decided nothing about the design. It showed that the floorplan, grid, scan swap and stitch, and placement scripts
run end to end on the real port list and the 18 macros, and that the early sign-off run reads the placed database.
Its worst setup slack was +54.6 ps, on the output path from a register to ``miss3_req_ready``.
