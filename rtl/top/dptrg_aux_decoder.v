// Manchester-II decoder of the synchronized AUX line, oversampled at the core clock.
// Every run of one level is measured in quarters of a half bit and classed as one or
// two half bits or as one of the long pulses of the sync and stop patterns. Eight zeros
// and the sync end open a transaction, bits are taken at the mid-bit transitions, and the
// stop closes it. A run out of tolerance inside a transaction ends it as a framing error.
module dptrg_aux_decoder (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       active,
    input  wire       line,
    input  wire [9:0] half_bit,
    output reg        byte_valid,
    output reg  [7:0] byte_data,
    output reg        frame_done,
    output reg        frame_error
);

    localparam [2:0] STATE_HUNT = 3'd0;
    localparam [2:0] STATE_SYNC_LOW = 3'd1;
    localparam [2:0] STATE_MID = 3'd2;
    localparam [2:0] STATE_BOUNDARY = 3'd3;
    localparam [2:0] STATE_STOP_LOW = 3'd4;

    // Half bits of preamble runs before the sync: eight zeros give 14 or 15
    localparam [3:0] PREAMBLE_RUNS = 4'd14;

    reg  [2:0] state;
    reg        level;
    reg  [9:0] fraction;
    reg  [5:0] quarters;
    reg  [9:0] tick_threshold;
    reg  [3:0] preamble;
    reg [15:0] sync_cycles;
    reg  [2:0] bit_count;
    reg  [6:0] shift;

    wire       transition;
    wire [9:0] fraction_base;
    wire [5:0] quarters_base;
    wire       quarter_tick;
    wire       run_half;
    wire       run_bit;
    wire       run_sync_low;
    wire       sync_merged;
    wire       run_stop;
    wire       run_long;
    wire       run_timeout;
    wire       stop_complete;
    wire       hunting;
    wire       sync_start;
    wire [15:0] sync_next;

    // Run length
    // quarters is floor(4 * run / half_bit) and fraction the remainder, so the class
    // limits below are exact multiples of a quarter of a half bit. Half bits below 4
    // cycles act as 4.
    assign transition = line ^ level;
    assign fraction_base = transition ? 10'd0 : fraction;
    assign quarters_base = transition ? 6'd0 : quarters;
    assign quarter_tick = fraction_base >= tick_threshold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tick_threshold <= 10'd0;
        else if (half_bit < 10'd4)
            tick_threshold <= 10'd0;
        else
            tick_threshold <= half_bit - 10'd4;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= 1'b0;
            fraction <= 10'd0;
            quarters <= 6'd0;
        end else begin
            level <= line;
            if (quarter_tick) begin
                fraction <= fraction_base - tick_threshold;
                if (quarters_base != 6'd63)
                    quarters <= quarters_base + 6'd1;
                else
                    quarters <= quarters_base;
            end else begin
                fraction <= fraction_base + 10'd4;
                quarters <= quarters_base;
            end
        end
    end

    // Run classes, each within 25% of its nominal length
    // The sync end's low lasts four half bits before a leading 1 and five before a leading
    // 0, whose first half it takes in, and the two overlap within 25%. sync_merged splits
    // them at 4.5 half bits of the preamble (below).
    assign run_half = (quarters == 6'd3) || (quarters == 6'd4);
    assign run_bit = (quarters >= 6'd6) && (quarters <= 6'd9);
    assign run_sync_low = (quarters >= 6'd12) && (quarters <= 6'd24);
    assign sync_merged = sync_cycles == 16'd0;
    assign run_stop = (quarters >= 6'd12) && (quarters <= 6'd19);
    assign run_long = (quarters >= 6'd15) && (quarters <= 6'd24);
    assign run_timeout = quarters >= 6'd40;
    assign stop_complete = quarters >= 6'd12;

    // Preamble reference
    // The split follows the transmitter's own bit rate, and no error of the sync high
    // moves it. In the hunt, sync_cycles counts down by three a cycle from the first edge
    // of the preamble to the end of its twelfth half bit, and so ends at -3 times their
    // length. Its complement over eight is 4.5 of them less one cycle. That is loaded at
    // the fall that ends the sync high and counts down through the low, so it is 0 at the
    // next edge once the low has lasted 4.5 preamble half bits.
    assign hunting = state == STATE_HUNT;
    assign sync_start = active && hunting && transition && level && run_long &&
                        preamble == PREAMBLE_RUNS;
    assign sync_next = sync_cycles - {14'd0, hunting, 1'b1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sync_cycles <= 16'd0;
        else if (sync_start)
            sync_cycles <= {3'd0, ~sync_cycles[15:3]};
        else if (transition) begin
            if (active && hunting && run_half) begin
                if (preamble < 4'd11)
                    sync_cycles <= sync_next;
            end else begin
                sync_cycles <= 16'd0 - 16'd3;
            end
        end else if (state == STATE_SYNC_LOW) begin
            if (sync_cycles != 16'd0)
                sync_cycles <= sync_next;
        end else if (hunting && preamble < 4'd12) begin
            sync_cycles <= sync_next;
        end
    end

    // Transaction framing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_HUNT;
            preamble <= 4'd0;
            bit_count <= 3'd0;
            shift <= 7'd0;
            byte_valid <= 1'b0;
            byte_data <= 8'd0;
            frame_done <= 1'b0;
            frame_error <= 1'b0;
        end else if (!active) begin
            state <= STATE_HUNT;
            preamble <= 4'd0;
            bit_count <= 3'd0;
            byte_valid <= 1'b0;
            frame_done <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            byte_valid <= 1'b0;
            frame_done <= 1'b0;
            frame_error <= 1'b0;

            case (state)
                STATE_HUNT: begin
                    if (transition) begin
                        if (run_half) begin
                            if (preamble != PREAMBLE_RUNS)
                                preamble <= preamble + 4'd1;
                        end else if (level && run_long && preamble == PREAMBLE_RUNS) begin
                            state <= STATE_SYNC_LOW;
                            preamble <= 4'd0;
                            bit_count <= 3'd0;
                        end else begin
                            preamble <= 4'd0;
                        end
                    end
                end

                STATE_SYNC_LOW: begin
                    if (transition) begin
                        if (run_sync_low && !sync_merged) begin
                            state <= STATE_BOUNDARY;
                        end else if (run_sync_low) begin
                            state <= STATE_MID;
                            shift <= {shift[5:0], 1'b0};
                            bit_count <= 3'd1;
                        end else begin
                            state <= STATE_HUNT;
                            frame_error <= 1'b1;
                        end
                    end else if (run_timeout) begin
                        state <= STATE_HUNT;
                        frame_error <= 1'b1;
                    end
                end

                STATE_MID: begin
                    if (transition) begin
                        if (run_half) begin
                            state <= STATE_BOUNDARY;
                        end else if (run_bit) begin
                            shift <= {shift[5:0], level};
                            bit_count <= bit_count + 3'd1;
                            if (bit_count == 3'd7) begin
                                byte_valid <= 1'b1;
                                byte_data <= {shift, level};
                            end
                        end else if (level && run_long && bit_count == 3'd0) begin
                            state <= STATE_STOP_LOW;
                        end else begin
                            state <= STATE_HUNT;
                            frame_error <= 1'b1;
                        end
                    end else if (run_timeout) begin
                        state <= STATE_HUNT;
                        frame_error <= 1'b1;
                    end
                end

                STATE_BOUNDARY: begin
                    if (transition) begin
                        if (run_half) begin
                            state <= STATE_MID;
                            shift <= {shift[5:0], level};
                            bit_count <= bit_count + 3'd1;
                            if (bit_count == 3'd7) begin
                                byte_valid <= 1'b1;
                                byte_data <= {shift, level};
                            end
                        end else if (level && run_stop && bit_count == 3'd0) begin
                            state <= STATE_STOP_LOW;
                        end else begin
                            state <= STATE_HUNT;
                            frame_error <= 1'b1;
                        end
                    end else if (run_timeout) begin
                        state <= STATE_HUNT;
                        frame_error <= 1'b1;
                    end
                end

                default: begin
                    if (transition) begin
                        state <= STATE_HUNT;
                        frame_error <= 1'b1;
                    end else if (stop_complete) begin
                        state <= STATE_HUNT;
                        frame_done <= 1'b1;
                    end
                end
            endcase
        end
    end

endmodule
