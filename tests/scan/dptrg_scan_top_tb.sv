// Scan shift through every chain of the top's netlist and its four partitions
`timescale 1ns/1ps

module dptrg_scan_top_tb;

    wire        clk_core;
    wire        clk_lane;
    wire [33:0] scan_in;
    wire [33:0] scan_out;

    dptrg_scan_shift #(.CHAINS(34)) u_shift (
        .clk_core(clk_core),
        .clk_lane(clk_lane),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Shift mode with the raw resets inactive and every functional input low
    dptrg_top u_top (
        .clk_core(clk_core),
        .clk_lane(clk_lane),
        .rst_core_n(1'b1),
        .rst_lane_n(1'b1),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .lane0_sym(40'd0),
        .lane1_sym(40'd0),
        .lane2_sym(40'd0),
        .lane3_sym(40'd0),
        .lane0_valid(1'b0),
        .lane1_valid(1'b0),
        .lane2_valid(1'b0),
        .lane3_valid(1'b0),
        .host_in_data(32'd0),
        .host_in_valid(1'b0),
        .host_in_ready(),
        .host_out_data(),
        .host_out_valid(),
        .host_out_ready(1'b0),
        .trig_data(),
        .trig_valid(),
        .trig_ready(1'b0),
        .aux_in(1'b0)
    );

endmodule
