// Names and addresses of the design that the top-level testbench relies on.
// A build with another top puts its own copy of this file first on the
// include path.

// HOST REGISTER DECODER
// Every register transfer goes over the RGMII pins. The testbench only probes
// the decoder's request, which the host port drives, to time its writes.
`define TB_HOST_CLOCK       dut.clk_host
`define TB_HOST_REQUEST     dut.host_request
`define TB_HOST_ADDRESS     dut.host_address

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

// LINK TRAINING
// The 240 MHz output of each side's main PLL, whose edges the edge clock of
// the input gearing keeps, and the link registers that show the training.
// Links 0 to 2 are on the left side.
`define TB_SAMPLE_CLOCK_LEFT      dut.clk240_left
`define TB_SAMPLE_CLOCK_RIGHT     dut.clk240_right
`define TB_LINK_ON_LEFT(link)     ((link) < 3)
`define TB_LINK_TAPS(link)        (32'h0001_0004 + 32'h100 * (link))
`define TB_LINK_CRC_ERRORS(link)  (32'h0001_0008 + 32'h100 * (link))
`define TB_LINK_LOCK_LOSSES(link) (32'h0001_000C + 32'h100 * (link))

// The training state of each link trainer, probed for the lock time and
// the sequence of states up to the lock
`define TB_TRAINING_STATE(link) dut.input_links[link].receiver.train.training_state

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
`define TB_BOARD_IDENTITY                 32'h0000_0000
`define TB_VERSION                        32'h0000_0004
`define TB_EPOCH                          32'h0000_0008
`define TB_ORBIT_LENGTH                   32'h0000_0018
`define TB_RESYNCS                        32'h0000_0034
`define TB_TABLE_STATUS(link)             (32'h0001_1008 + 32'h40 * (link))
`define TB_RELOCK_RESTART                 32'h0000_0100
`define TB_HOST_SOFT_RESET                32'h8000_0000
`define TB_STATUS_PAGE_ACTIVE             2'd3
`define TB_IDENTITY_VALUE                 32'h4154_4353
`define TB_VERSION_VALUE                  32'h0001_0000

// HOST PORT COUNTERS
`define TB_HOST_COUNTERS                  32'h0000_0100
`define TB_EXEC_EXECUTED                  32'h0000_0114
`define TB_REPLAYS                        32'h0000_0118
`define TB_REQUESTS_DROPPED               32'h0000_011C
`define TB_SYNCS                          32'h0000_0120

// DOMAIN RESETS
// Soft reset bit d of TB_SOFT_RESET resets domain d: clk120, clk80, left
// SCLK, right SCLK.
`define TB_DOMAIN_RESET_0 dut.clk120_reset
`define TB_DOMAIN_RESET_1 dut.clk80_reset
`define TB_DOMAIN_RESET_2 dut.sclk_left_reset
`define TB_DOMAIN_RESET_3 dut.sclk_right_reset

// FIRST CLOCK AFTER A RESET
// The target side of each bridge, the SCLK reset of the first link of each
// side with its lane gearing, the host reset, the receive MAC's reset
// synchronizer and the clk_bx counter-reset sampler. The decoder lines are
// forced for the first host clock only.
`define TB_BRIDGE_120              dut.clk120_bridge
`define TB_BRIDGE_80               dut.clk80_bridge
`define TB_LEFT_LINK               dut.input_links[0]
`define TB_RIGHT_LINK              dut.input_links[3]
`define TB_HOST_RESET              dut.host_reset
`define TB_HOST_WRITE              dut.host_write
`define TB_HOST_ACK                dut.host_ack
`define TB_HOST_READ_DATA          dut.host_read_data
`define TB_HOST_STATUS             dut.host_status
`define TB_HOST_LOCAL_REQUEST      dut.decode.reg_request
`define TB_RX_RESET_SYNC           dut.host.rx_reset_sync
`define TB_BX_RESET                dut.bx_reset
`define TB_COUNTER_PIN             dut.crossings.counter_reset_pin
`define TB_COUNTER_RESET_SEEN      dut.crossings.counter_reset_seen
`define TB_CROSSING_COUNT          dut.crossings.crossing_count

// HOST PORT
// A short PHY reset, so the host model can start within the run
`define TB_TOP_PARAMETERS #(.PHY_RESET_CLOCKS(24'd2000))

// SPY
`define TB_SPY_K                      32'h0000_001C
`define TB_SPY_ARM                    32'h0001_4000
`define TB_SPY_STATUS                 32'h0001_4004
`define TB_SPY_SLOTS                  32'h0001_4008
`define TB_SPY_TRUNCATION             3'd2
`define TB_SPY_IMMEDIATE              3'd0
`define TB_SPY_NUMBER                 3'd4
`define TB_SPY_NEVER                  3'd5
`define TB_SPY_ARM_VALUE(serial, condition, number) {(number), 5'd0, (condition), (serial)}
`define TB_SPY_WORD(ring, slot, word) (32'h0010_0000 + 32'h8000 * (ring) + 32'd4 * (64 * (slot) + (word)))

// FORMATTER WALK AND BLOCK-RAM COPIES
// A bank's copy write of {slot, row} in clk80 and the formatter's read of a
// list in clk120, both as registered at the block RAM.
`define TB_COPY_WRITE(bank)   dut.banks[bank].inserter.copy_write
`define TB_COPY_ADDRESS(bank) dut.banks[bank].inserter.copy_address
`define TB_COPY_SLOT(bank)    dut.banks[bank].inserter.stage2_slot
`define TB_WALK_BEGIN(bank)   dut.formatter.banks[bank].reader.begin_walk
`define TB_WALK_ACTIVE(bank)  dut.formatter.banks[bank].reader.walking
`define TB_WALK_READ(bank)    dut.formatter.banks[bank].reader.issued
`define TB_WALK_ADDRESS(bank) dut.formatter.banks[bank].reader.list_address
`define TB_WALK_FRAME_VALID   dut.formatter.captured_valid
`define TB_WALK_NUMBER        dut.formatter.captured_number
`define TB_FRAME_VALID        dut.formatter.frame_valid
`define TB_FRAME_NUMBER       dut.formatter.frame_number
`define TB_RESYNC             dut.resync

// PLANTED FAULTS
`define TB_PAGE_SELECT_SETTING dut.configuration.page_select

// RECEIVE STORE
// The committed count and released pointer that cross between the receive
// MAC and the clk_host reader, as Gray codes, and the strobes that count the
// frames each side drops or takes.
`define TB_RX_COMMITTED   dut.host.committed_gray
`define TB_RX_MAC_RESET   dut.host.receive_mac_reset
`define TB_RX_RELEASED    dut.host.released_gray
`define TB_RX_DROP_TOGGLE dut.host.drop_toggle
`define TB_RX_TAKEN       dut.host.received_strobe
