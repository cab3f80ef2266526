# mmu_power.toml: the base's bump feed points (make power-sources); eco_frozen.toml: the new registers, written by
# the ECO run (make eco-rtprio)
include = ["signoff/mmu.limits.toml", "signoff/mmu_power.toml", "$layout/reports/eco_frozen.toml"]
name = "mmu-rtprio"
design = "build/eco/rtprio/tree/design.json"
patience = 3

# macro models for the bench and gate simulations
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[vars]
# -D base=... and -D layout=... judge an ECO of another base database
base = "build/flow"
layout = "build/eco/rtprio/flow"

[files]
synth = "build/eco/rtprio/synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["pins", "outline", "clock_tree", "placement"]
reason = "the ECO's new registers join existing clock leaves and scan chains, next to a register of the same leaf, and no clock cell is added; they are listed under except in eco_frozen.toml"

[[mode]]
name = "func"
sdc = ["constraints/mmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low and leaves scan_in unread"

# ports that the function leaves unread or constant
[[allow]]
what = "constant_output"
names = ["ace_araddr[0]", "ace_araddr[1]", "ace_araddr[2]", "ace_arlen", "ace_arsize", "ace_arburst", "ace_arcache",
  "ace_arprot", "ace_arqos", "ace_arsnoop", "ace_ardomain"]
reason = "every walk read is a ReadOnce of one aligned 8-byte descriptor, so these AR fields are fixed (MMU block interface, ACE read port)"

[[allow]]
what = "constant_output"
names = ["miss*_rsp_data[37]", "miss*_rsp_data[38]"]
reason = "bits 38 and 37 of a response are zero in the response format (MMU block specification, Request and response packets)"

[[allow]]
what = "constant_output"
names = ["ace_arid[3]"]
reason = "ace_arid is the walker's index, and the eight walkers of NUM_WALKERS = 8 use IDs 0 to 7; the port keeps four ID bits for up to 16 walkers"

[[allow]]
what = "unread_input"
names = ["ace_rdata[5]", "ace_rdata[8]", "ace_rdata[9]", "ace_rdata[48]", "ace_rdata[49]", "ace_rdata[50]", "ace_rdata[51]", "ace_rdata[52]", "ace_rdata[55]", "ace_rdata[56]", "ace_rdata[57]", "ace_rdata[58]", "ace_rdata[63]", "ace_rdata[69]", "ace_rdata[72]", "ace_rdata[73]", "ace_rdata[112]", "ace_rdata[113]", "ace_rdata[114]", "ace_rdata[115]", "ace_rdata[116]", "ace_rdata[119]", "ace_rdata[120]", "ace_rdata[121]", "ace_rdata[122]", "ace_rdata[127]"]
reason = "descriptor bits that the walk does not use (NS, SH, bits 52 to 48, software bits 58 to 55 and NSTable, outside the specification's table of descriptor fields), in both 64-bit halves of the beat"

[[allow]]
what = "unread_input"
names = ["ace_rlast", "ace_rresp[0]"]
reason = "every read is a single beat, and only the error bit of the response is used"

[[allow]]
what = "unread_input"
names = ["inv_data[66]", "inv_data[67]", "inv_data[68]", "inv_data[69]", "inv_data[70]", "inv_data[71]", "inv_data[72]", "inv_data[73]", "inv_data[74]", "inv_data[75]", "inv_data[76]", "inv_data[77]", "inv_data[78]", "inv_data[79]", "inv_data[80]", "inv_data[81]", "inv_data[82]", "inv_data[83]", "inv_data[84]", "inv_data[85]", "inv_data[86]", "inv_data[87]", "inv_data[88]", "inv_data[89]", "inv_data[90]", "inv_data[91]", "inv_data[92]", "inv_data[93]", "inv_data[94]", "inv_data[95]"]
reason = "reserved bits of the invalidate and configuration packets, ignored on receipt (MMU block interface, invalidate channel)"
