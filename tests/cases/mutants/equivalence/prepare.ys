read_verilog -formal merge_network_mutant.v
rename merge_network merge_network_mutant
read_verilog -formal merge_network.v merge_bank.v merge_counters.v
read_verilog -formal -sv merge_equivalence.sv
