// Scan shift through the six chains of the lane partition's netlist
`timescale 1ns/1ps

module dptrg_scan_lane_tb;

    wire       clk_core;
    wire       clk_lane;
    wire [5:0] scan_in;
    wire [5:0] scan_out;

    dptrg_scan_shift #(.CHAINS(6)) u_shift (
        .clk_core(clk_core),
        .clk_lane(clk_lane),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Shift mode with the raw resets inactive and every functional input low
    dptrg_lane u_lane (
        .clk_core(clk_core),
        .clk_lane(clk_lane),
        .rst_core_n(1'b1),
        .rst_lane_n(1'b1),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .lane_sym(40'd0),
        .lane_valid(1'b0),
        .rd_strobe(1'b0),
        .rd_hunt(1'b0),
        .cfg_sel(1'b0),
        .cfg_write(1'b0),
        .cfg_addr(7'd0),
        .cfg_wdata(32'd0),
        .rd_ready(),
        .rd_stamp(),
        .rd_bs_slot(),
        .rd_level(),
        .rd_word_valid(),
        .rd_word_discard(),
        .rd_word(),
        .rd_hits(),
        .cfg_rdata()
    );

endmodule
