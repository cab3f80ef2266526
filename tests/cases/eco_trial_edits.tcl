# trial change on route-6's netlist: two registers on the clock leaf of ace_read.accepted_id, with a gate ahead of
# each, and the second one's output gating the next state of ace_read.beat_id[0]

make_net eco_trial_mix
make_instance eco_trial_mix_gate XOR2x1_ASAP7_75t_L
connect_pin {_004569_} {eco_trial_mix_gate/A}
connect_pin {_015023_} {eco_trial_mix_gate/B}
connect_pin eco_trial_mix {eco_trial_mix_gate/Y}

make_net eco_trial_first_q
make_instance eco_trial_first SDFHx1_ASAP7_75t_L
connect_pin eco_trial_mix {eco_trial_first/D}
connect_pin clock_leaf_519_clk {eco_trial_first/CLK}
connect_pin eco_trial_first_q {eco_trial_first/QN}

make_net eco_trial_pair
make_instance eco_trial_pair_gate NAND2x1_ASAP7_75t_L
connect_pin eco_trial_first_q {eco_trial_pair_gate/A}
connect_pin {_000802_} {eco_trial_pair_gate/B}
connect_pin eco_trial_pair {eco_trial_pair_gate/Y}

make_net eco_trial_second_q
make_instance eco_trial_second SDFHx1_ASAP7_75t_L
connect_pin eco_trial_pair {eco_trial_second/D}
connect_pin clock_leaf_519_clk {eco_trial_second/CLK}
connect_pin eco_trial_second_q {eco_trial_second/QN}

# beat_id[0] now loads its next state only while the second register reads 1
make_net eco_trial_beat
make_instance eco_trial_beat_gate AND2x2_ASAP7_75t_L
disconnect_pin net59475 {ace_read.beat_id[0]$_DFFE_PP_/D}
connect_pin net59475 {eco_trial_beat_gate/A}
connect_pin eco_trial_second_q {eco_trial_beat_gate/B}
connect_pin eco_trial_beat {eco_trial_beat_gate/Y}
connect_pin eco_trial_beat {ace_read.beat_id[0]$_DFFE_PP_/D}

# a larger driver for the mixed net's first load
replace_cell {ace_read.accepted_id[1]$_DFF_P_} SDFHx2_ASAP7_75t_L
