source flow/config.tcl

set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
if {![file exists $database]} {
  error "handoff: no database $database"
}

read_db $database

# The block routes M2 to M7 densely and puts its grid on M8 and M9, so the top has no room to route over it.
# Every layer that holds a shape is blocked whole.
write_abstract_lef -bloat_occupied_layers $out/mmu.lef
