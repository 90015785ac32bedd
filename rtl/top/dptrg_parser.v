// Transfer-unit and secondary-data packet parser on merged words.
// Control symbols and VB-ID are judged on lane 0 at each symbol time. An SS starts a
// header whose bytes follow on the next symbol time and whose parity follows one later,
// possibly in the next merged word; the header goes through the RS check and every
// checked header sends a packet record. Events of a word leave together two cycles later.
module dptrg_parser (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         merged_valid,
    input  wire         merged_first,
    input  wire [143:0] merged_symbols,
    input  wire [15:0]  merged_accepted,
    input  wire [15:0]  cycles,
    output reg  [43:0]  events,
    output wire         packet_record_valid,
    output wire [63:0]  packet_record
);

    localparam [8:0] SYMBOL_BS = 9'h1BC;
    localparam [8:0] SYMBOL_BE = 9'h1FB;
    localparam [8:0] SYMBOL_SR = 9'h11C;
    localparam [8:0] SYMBOL_SS = 9'h15C;
    localparam [8:0] SYMBOL_SE = 9'h1FD;
    localparam [8:0] SYMBOL_FS = 9'h1FE;
    localparam [8:0] SYMBOL_FE = 9'h1F7;
    localparam [3:0] RECORD_PACKET = 4'd4;

    // Lane 0 symbols and data bytes
    reg [8:0]  lane0 [0:3];
    reg [31:0] bytes [0:3];

    always @* begin : split_lanes
        integer slot;

        for (slot = 0; slot < 4; slot = slot + 1) begin
            lane0[slot] = merged_symbols[36*slot +: 9];
            bytes[slot] = {merged_symbols[36*slot + 7 -: 8], merged_symbols[36*slot + 16 -: 8],
                           merged_symbols[36*slot + 25 -: 8], merged_symbols[36*slot + 34 -: 8]};
        end
    end

    // Acceptance at each symbol time, of lane 0 and of all four lanes
    reg [3:0] lane0_ok;
    reg [3:0] time_ok;

    always @* begin : accept_times
        integer slot;

        for (slot = 0; slot < 4; slot = slot + 1) begin
            lane0_ok[slot] = merged_valid & merged_accepted[4*slot];
            time_ok[slot] = merged_valid & (&merged_accepted[4*slot +: 4]);
        end
    end

    // Control symbols
    reg [27:0] control_events;
    reg [3:0]  bs_raw;
    reg [3:0]  sr_raw;
    reg [3:0]  ss_seen;

    always @* begin : decode_control
        integer slot;

        for (slot = 0; slot < 4; slot = slot + 1) begin
            bs_raw[slot] = lane0[slot] == SYMBOL_BS;
            sr_raw[slot] = lane0[slot] == SYMBOL_SR;
            ss_seen[slot] = lane0_ok[slot] & (lane0[slot] == SYMBOL_SS);
            control_events[7*slot + 0] = lane0_ok[slot] & bs_raw[slot];
            control_events[7*slot + 1] = lane0_ok[slot] & (lane0[slot] == SYMBOL_BE);
            control_events[7*slot + 2] = lane0_ok[slot] & sr_raw[slot];
            control_events[7*slot + 3] = ss_seen[slot];
            control_events[7*slot + 4] = lane0_ok[slot] & (lane0[slot] == SYMBOL_SE);
            control_events[7*slot + 5] = lane0_ok[slot] & (lane0[slot] == SYMBOL_FS);
            control_events[7*slot + 6] = lane0_ok[slot] & (lane0[slot] == SYMBOL_FE);
        end
    end

    // VB-ID follows BS or SR, possibly in the next word
    reg        vbid_pending;
    wire [3:0] vbid_next = bs_raw | sr_raw;
    wire       vbid_carried = vbid_pending & ~merged_first;
    wire [3:0] vbid_slot = {vbid_next[2:0], vbid_carried};
    reg  [3:0] vblank_events;

    always @* begin : decode_vblank
        integer slot;

        for (slot = 0; slot < 4; slot = slot + 1)
            vblank_events[slot] = lane0_ok[slot] & vbid_slot[slot] & lane0[slot][0];
    end

    // Header framing
    // One header is checked per merged word. An SS whose parity would share a word with the
    // parity of an earlier header is taken as a control symbol only.
    reg        header_pending_late;
    reg        header_pending_early;
    reg        saved_accepted;
    reg [31:0] saved_bytes;
    wire       late_carried = header_pending_late & ~merged_first;
    wire       early_carried = header_pending_early & ~merged_first;
    wire       start0 = ss_seen[0] & ~late_carried & ~early_carried;
    wire       start1 = ss_seen[1] & ~late_carried & ~early_carried & ~start0;
    wire       start2 = ss_seen[2] & ~start0 & ~start1;
    wire       start3 = ss_seen[3] & ~start1 & ~start2;

    reg [39:0] codeword;
    reg [1:0]  parity_slot;
    reg        codeword_valid;

    always @* begin
        if (late_carried) begin
            codeword = {saved_bytes, bytes[0][31:24]};
            parity_slot = 2'd0;
            codeword_valid = saved_accepted & lane0_ok[0];
        end else if (early_carried) begin
            codeword = {bytes[0], bytes[1][31:24]};
            parity_slot = 2'd1;
            codeword_valid = time_ok[0] & lane0_ok[1];
        end else if (start0) begin
            codeword = {bytes[1], bytes[2][31:24]};
            parity_slot = 2'd2;
            codeword_valid = time_ok[1] & lane0_ok[2];
        end else begin
            codeword = {bytes[2], bytes[3][31:24]};
            parity_slot = 2'd3;
            codeword_valid = time_ok[2] & lane0_ok[3] & start1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vbid_pending <= 1'b0;
            header_pending_late <= 1'b0;
            header_pending_early <= 1'b0;
        end else if (merged_valid) begin
            vbid_pending <= vbid_next[3];
            header_pending_late <= start2;
            header_pending_early <= start3;
        end
    end

    // Header bytes carried into the next word
    wire saved_clk;

    dptrg_clock_gate u_saved_gate (
        .clk(clk),
        .enable(merged_valid & start2),
        .test_enable(test_enable),
        .gated_clk(saved_clk)
    );

    always @(posedge saved_clk or negedge rst_n) begin
        if (!rst_n) begin
            saved_accepted <= 1'b0;
            saved_bytes <= 32'd0;
        end else begin
            saved_accepted <= time_ok[3];
            saved_bytes <= bytes[3];
        end
    end

    // Header check
    wire        header_valid;
    wire [11:0] header_events;
    wire [1:0]  header_status;
    wire [31:0] header;

    dptrg_rs_header u_rs_header (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .codeword_valid(codeword_valid),
        .codeword(codeword),
        .codeword_slot(parity_slot),
        .header_valid(header_valid),
        .header_events(header_events),
        .header_status(header_status),
        .header(header)
    );

    // Events of a word wait for its header check
    reg        checking;
    reg [27:0] control_events_q;
    reg [27:0] control_events_qq;
    reg [3:0]  vblank_events_q;
    reg [3:0]  vblank_events_qq;
    reg [15:0] record_cycles;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking <= 1'b0;
            control_events_q <= 28'd0;
            control_events_qq <= 28'd0;
            vblank_events_q <= 4'd0;
            vblank_events_qq <= 4'd0;
        end else begin
            checking <= codeword_valid;
            control_events_q <= control_events;
            control_events_qq <= control_events_q;
            vblank_events_q <= vblank_events;
            vblank_events_qq <= vblank_events_q;
        end
    end

    // Record time
    wire record_clk;

    dptrg_clock_gate u_record_gate (
        .clk(clk),
        .enable(checking),
        .test_enable(test_enable),
        .gated_clk(record_clk)
    );

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n)
            record_cycles <= 16'd0;
        else
            record_cycles <= cycles;
    end

    always @* begin : assemble_events
        integer slot;

        for (slot = 0; slot < 4; slot = slot + 1)
            events[11*slot +: 11] = {vblank_events_qq[slot], header_events[3*slot +: 3],
                                     control_events_qq[7*slot +: 7]};
    end

    assign packet_record_valid = header_valid;
    assign packet_record = {RECORD_PACKET, header_status, 10'd0, header, record_cycles};

endmodule
