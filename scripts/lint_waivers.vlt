`verilator_config
// The primitive black boxes come with yosys and are not ours to fix
lint_off -file "*/cells_bb.v"
// A domain reset is used synchronously in its domain and asynchronously by
// the register bridge, which synchronizes it into clk_host
lint_off -rule SYNCASYNCNET -file "*/reset_synchronizer.v"
