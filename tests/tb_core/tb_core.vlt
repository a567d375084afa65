`verilator_config

// The testbench drives the design 1 ps after each edge with blocking
// assignments, and its helper functions take whole integers.
lint_off -rule BLKSEQ -file "*/tests/tb_core/tb_core.sv"
lint_off -rule PROCASSINIT -file "*/tests/tb_core/tb_core.sv"
lint_off -rule UNUSEDSIGNAL -file "*/tests/tb_core/tb_core.sv"
