// Names and addresses of the design that the top-level testbench relies on.
// A build with another top puts its own copy of this file first on the
// include path.

// HOST REGISTER MASTER
// The testbench has no Ethernet host model yet, so it forces the request
// side of the clk_host register decoder, which the host port drives, and
// reads its answer. The request is a one-clock strobe, address and data are
// held until the answer.
`define TB_HOST_CLOCK       dut.clk_host
`define TB_HOST_REQUEST     dut.host_request
`define TB_HOST_WRITE       dut.host_write
`define TB_HOST_ADDRESS     dut.host_address
`define TB_HOST_WRITE_DATA  dut.host_write_data
`define TB_HOST_ACK         dut.host_ack
`define TB_HOST_READ_DATA   dut.host_read_data
`define TB_HOST_STATUS      dut.host_status

`define TB_STATUS_OK        2'd0
`define TB_STATUS_IN_RESET  2'd1
`define TB_STATUS_NO_TARGET 2'd2

// MAIN PLLS
// The output links of a side leave on its main PLL's edge clock, so their
// latency is taken less that PLL's phase offset, which the relock scenario
// draws afresh at every lock. Output links 0 and 1 are on the left side.
`define TB_LEFT_PLL  dut.left_pll.pll
`define TB_RIGHT_PLL dut.right_pll.pll

// INPUT DELAY LINES
// Used by the long-run check that taps never move while a link is locked.
// Leave it undefined if the top names its lanes otherwise.
`define TB_DELAYF(link, lane) dut.input_links[link].lanes[lane].receiver.delay

// REGISTERS
// The page select holds one bit per input link, and the testbench moves all
// links together.
`define TB_LINK_STATUS(link)              (32'h0001_0000 + 32'h100 * (link))
`define TB_TABLE_ENTRY(link, page, entry) (32'h0001_8000 + 32'h800 * (link) + 32'h400 * (page) + 32'd8 * (entry))
`define TB_PAGE_SELECT                    32'h0000_0010
`define TB_PAGE_VALUE(page)               ((page) != 0 ? 32'h1F : 32'h0)
`define TB_READ_DELAY                     32'h0000_0014
`define TB_SOFT_RESET                     32'h0000_000C
`define TB_BANK_STATUS(bank)              (32'h0002_0004 + 32'h20 * (bank))

// DOMAIN RESETS
// Soft reset bit d of TB_SOFT_RESET resets domain d: clk120, clk80, left
// SCLK, right SCLK.
`define TB_DOMAIN_RESET_0 dut.clk120_reset
`define TB_DOMAIN_RESET_1 dut.clk80_reset
`define TB_DOMAIN_RESET_2 dut.sclk_left_reset
`define TB_DOMAIN_RESET_3 dut.sclk_right_reset

// HOST PORT
// A short PHY reset, so the host model can start within the run
`define TB_TOP_PARAMETERS #(.PHY_RESET_CLOCKS(24'd2000))

// SPY
`define TB_SPY_K                      32'h0000_001C
`define TB_SPY_ARM                    32'h0001_4000
`define TB_SPY_STATUS                 32'h0001_4004
`define TB_SPY_SLOTS                  32'h0001_4008
`define TB_SPY_TRUNCATION             3'd2
`define TB_SPY_ARM_VALUE(serial, condition, number) {(number), 5'd0, (condition), (serial)}
`define TB_SPY_WORD(ring, slot, word) (32'h0010_0000 + 32'h8000 * (ring) + 32'd4 * (64 * (slot) + (word)))
