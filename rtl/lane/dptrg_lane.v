// Lane partition: alignment, decoding, descrambling, deskew buffer and comparators
// The lane side turns the serial codes into one 64-bit word per valid clk_lane
// cycle and writes it into two 256x32 macros. The core side reads the words back
// on clk_core, hunts for blanking starts, compares them against the configured
// patterns and serves the lane registers. Only the macros and the Gray pointers
// cross between the two clocks.
module dptrg_lane #(
    parameter COMPARATORS = 8,
    parameter SCAN_CHAINS = 6
) (
    input  wire                     clk_lane,
    input  wire                     clk_core,
    input  wire                     rst_lane_n,
    input  wire                     rst_core_n,
    input  wire [39:0]              lane_sym,
    input  wire                     lane_valid,
    input  wire                     rd_strobe,
    input  wire                     rd_hunt,
    output wire                     rd_ready,
    output wire [15:0]              rd_stamp,
    output wire [1:0]               rd_bs_slot,
    output wire [8:0]               rd_level,
    output wire                     rd_word_valid,
    output wire                     rd_word_discard,
    output wire [63:0]              rd_word,
    output wire [4*COMPARATORS-1:0] rd_hits,
    input  wire                     cfg_sel,
    input  wire                     cfg_write,
    input  wire [6:0]               cfg_addr,
    input  wire [31:0]              cfg_wdata,
    output wire [31:0]              cfg_rdata,
    input  wire                     scan_en,
    input  wire                     scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [SCAN_CHAINS-1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [SCAN_CHAINS-1:0]   scan_out
);

    // Scan chains are stitched after synthesis.
    assign scan_out = {SCAN_CHAINS{1'b0}};

    wire test_enable;

    assign test_enable = scan_en | scan_mode;

    // Resets
    // The lane side is reset by either raw reset and while BIST runs. The core
    // side sees the lane reset through a two-stage synchronizer and uses it as a
    // synchronous clear. That synchronizer takes the raw core reset, so after a
    // core reset it releases on the same clk_core edge as the core side itself.
    wire core_rst_n;
    wire lane_rst_n;
    wire lane_reset_request_n;
    wire lane_running;
    wire bist_busy;
    wire core_clear;

    dptrg_reset_sync u_core_reset (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .scan_mode(scan_mode),
        .rst_out_n(core_rst_n)
    );

    // The BIST busy flag is a scan flop, so in test mode it must not reset the
    // synchronizer's flops while the chains shift through it.
    assign lane_reset_request_n = rst_lane_n & rst_core_n & (~bist_busy | scan_mode);

    dptrg_reset_sync u_lane_reset (
        .clk(clk_lane),
        .rst_in_n(lane_reset_request_n),
        .scan_mode(scan_mode),
        .rst_out_n(lane_rst_n)
    );

    dptrg_sync #(
        .WIDTH(1),
        .STAGES(2)
    ) u_lane_reset_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(rst_lane_n),
        .q(lane_running)
    );

    assign core_clear = ~lane_running | bist_busy;

    // Lane side
    wire [39:0] codes;
    wire        codes_valid;
    wire        codes_locked;
    wire        codes_loss;
    wire        codes_comma;
    wire        error_unlock;
    wire [43:0] symbols;
    wire        symbols_valid;
    wire        symbols_locked;
    wire        symbols_loss;
    wire [43:0] descrambled;
    wire        descrambled_valid;
    wire        bs_present;
    wire        sr_present;
    wire        aligned;
    wire        write_enable;
    wire [7:0]  write_address;
    wire [63:0] write_data;
    wire [8:0]  write_gray;
    wire [8:0]  commit_gray;

    dptrg_comma_align u_align (
        .clk(clk_lane),
        .rst_n(lane_rst_n),
        .test_enable(test_enable),
        .lane_sym(lane_sym),
        .lane_valid(lane_valid),
        .error_unlock(error_unlock),
        .codes(codes),
        .codes_valid(codes_valid),
        .codes_locked(codes_locked),
        .codes_loss(codes_loss),
        .codes_comma(codes_comma)
    );

    dptrg_decode_8b10b u_decode (
        .clk(clk_lane),
        .rst_n(lane_rst_n),
        .codes(codes),
        .codes_valid(codes_valid),
        .codes_locked(codes_locked),
        .codes_loss(codes_loss),
        .codes_comma(codes_comma),
        .symbols(symbols),
        .symbols_valid(symbols_valid),
        .symbols_locked(symbols_locked),
        .symbols_loss(symbols_loss),
        .error_unlock(error_unlock)
    );

    dptrg_descrambler u_descramble (
        .clk(clk_lane),
        .rst_n(lane_rst_n),
        .symbols(symbols),
        .symbols_valid(symbols_valid),
        .symbols_locked(symbols_locked),
        .symbols_loss(symbols_loss),
        .descrambled(descrambled),
        .descrambled_valid(descrambled_valid),
        .bs_present(bs_present),
        .sr_present(sr_present),
        .aligned(aligned)
    );

    dptrg_deskew_write u_write (
        .clk(clk_lane),
        .rst_n(lane_rst_n),
        .symbols(descrambled),
        .symbols_valid(descrambled_valid),
        .bs_present(bs_present),
        .sr_present(sr_present),
        .aligned(aligned),
        .commit_gray(commit_gray),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data),
        .write_gray(write_gray)
    );

    // Deskew macros
    wire        read_enable;
    wire [7:0]  read_address;
    wire [63:0] macro_data;
    wire        bist_enable;
    wire        bist_write_enable;
    wire        bist_read_enable;
    wire [7:0]  bist_address;
    wire        bist_write_value;

    dptrg_sram_2p u_deskew_lo (
        .write_clk(clk_lane),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data[31:0]),
        .read_clk(clk_core),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(macro_data[31:0]),
        .bist_clk(clk_core),
        .bist_rst_n(core_rst_n),
        .bist_enable(bist_enable),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable(bist_read_enable),
        .bist_address(bist_address),
        .bist_write_data({32{bist_write_value}}),
        .scan_mode(scan_mode)
    );

    dptrg_sram_2p u_deskew_hi (
        .write_clk(clk_lane),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data[63:32]),
        .read_clk(clk_core),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(macro_data[63:32]),
        .bist_clk(clk_core),
        .bist_rst_n(core_rst_n),
        .bist_enable(bist_enable),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable(bist_read_enable),
        .bist_address(bist_address),
        .bist_write_data({32{bist_write_value}}),
        .scan_mode(scan_mode)
    );

    // Core side read port
    wire [63:0]              read_data;
    wire [35:0]              history;
    wire                     history_valid;
    wire [4*COMPARATORS-1:0] hits;
    wire                     hunting;
    wire                     high_water_hunt;

    dptrg_deskew_read #(
        .COMPARATORS(COMPARATORS)
    ) u_read (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(test_enable),
        .clear(core_clear),
        .rd_strobe(rd_strobe),
        .rd_hunt(rd_hunt),
        .write_gray(write_gray),
        .read_enable(read_enable),
        .read_address(read_address),
        .macro_data(macro_data),
        .read_data(read_data),
        .history(history),
        .history_valid(history_valid),
        .hits(hits),
        .rd_ready(rd_ready),
        .rd_stamp(rd_stamp),
        .rd_bs_slot(rd_bs_slot),
        .rd_level(rd_level),
        .rd_word_valid(rd_word_valid),
        .rd_word_discard(rd_word_discard),
        .rd_word(rd_word),
        .rd_hits(rd_hits),
        .commit_gray(commit_gray),
        .hunting(hunting),
        .high_water_hunt(high_water_hunt)
    );

    // Comparators
    wire [36*COMPARATORS-1:0] pattern;
    wire [36*COMPARATORS-1:0] mask;
    wire [COMPARATORS-1:0]    comparator_enable;
    wire [35:0]               current_symbols;

    assign current_symbols = {read_data[41:33], read_data[30:22], read_data[19:11], read_data[8:0]};

    genvar index;

    generate
        for (index = 0; index < COMPARATORS; index = index + 1) begin : g_comparator
            dptrg_comparator u_comparator (
                .history(history),
                .history_valid(history_valid),
                .current(current_symbols),
                .pattern(pattern[36 * index +: 36]),
                .mask(mask[36 * index +: 36]),
                .enable(comparator_enable[index]),
                .hits(hits[4 * index +: 4])
            );
        end
    endgenerate

    // Registers and BIST
    wire bist_start;
    wire bist_done;
    wire bist_fail;
    wire bist_refused;

    dptrg_lane_regs #(
        .COMPARATORS(COMPARATORS)
    ) u_regs (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(test_enable),
        .cfg_sel(cfg_sel),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata),
        .level(rd_level),
        .ready(rd_ready),
        .hunting(hunting),
        .bist_busy(bist_busy),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .bist_refused(bist_refused),
        .lane_reset_active(~lane_running),
        .word_valid(rd_word_valid),
        .word(rd_word),
        .high_water_hunt(high_water_hunt),
        .pattern(pattern),
        .mask(mask),
        .comparator_enable(comparator_enable),
        .bist_start(bist_start)
    );

    dptrg_lane_bist u_bist (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .start(bist_start),
        .lane_reset_active(~lane_running),
        .read_data(read_data),
        .busy(bist_busy),
        .done(bist_done),
        .fail(bist_fail),
        .refused(bist_refused),
        .bist_enable(bist_enable),
        .write_enable(bist_write_enable),
        .read_enable(bist_read_enable),
        .address(bist_address),
        .write_value(bist_write_value)
    );

endmodule
