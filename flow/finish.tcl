source flow/config.tcl
set_thread_count $threads

read_db $build_dir/5_3_swap.odb
set block [ord::get_db_block]

# fill
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# stream out: cells from the kit's GDS, macros left as their LEF abstracts, which ship no layout
set lefs [join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,]
set gds [join $cell_gds ,]
exec klayout -zz -rd def=$build_dir/6_final.def -rd lefs=$lefs -rd gds=$gds -rd layer_map=$layer_map \
  -rd out=$build_dir/6_final.gds -r flow/gds.py >@ stdout 2>@ stderr
