// K28.5 comma alignment of the serial lane stream
// Each valid cycle's forty bits are joined with the previous valid cycle into a
// window, and all forty code positions of the window are checked for K28.5 in
// either disparity. A comma locks the code offset or moves it, and four codes are
// then taken at that offset, the last of which ends in the newest valid cycle.
module dptrg_comma_align (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire [39:0] lane_sym,
    input  wire        lane_valid,
    input  wire        error_unlock,
    output reg  [39:0] codes,
    output reg         codes_valid,
    output reg         codes_locked,
    output reg         codes_loss,
    output reg         codes_comma
);

    localparam [9:0] COMMA_NEGATIVE = 10'h17C;
    localparam [9:0] COMMA_POSITIVE = 10'h283;

    // Port register
    reg [39:0] sym_in;
    reg        valid_in;

    always @(posedge clk) begin
        sym_in <= lane_sym;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_in <= 1'b0;
        else
            valid_in <= lane_valid;
    end

    // Previous valid cycle
    wire        history_clk;
    reg  [39:1] sym_previous;

    dptrg_clock_gate u_history_gate (
        .clk(clk),
        .enable(valid_in),
        .test_enable(test_enable),
        .gated_clk(history_clk)
    );

    always @(posedge history_clk) begin
        sym_previous <= sym_in[39:1];
    end

    // The first two valid cycles only fill the window
    reg [1:0] fill_count;
    wire      fill_done;

    assign fill_done = fill_count[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill_count <= 2'd0;
        else if (valid_in && !fill_done)
            fill_count <= fill_count + 2'd1;
    end

    // Comma search
    // Window bit i is stream bit i + 1 of the previous cycle, so the codes at
    // shift s start at window bit s + 10j and the last one ends in sym_in.
    wire [48:0] window;
    reg  [9:0]  comma_shift;
    integer     shift;
    integer     position;

    assign window = {sym_in[9:0], sym_previous};

    always @* begin
        comma_shift = 10'd0;
        for (shift = 0; shift < 10; shift = shift + 1) begin
            for (position = 0; position < 4; position = position + 1) begin
                if (window[shift + 10 * position +: 10] == COMMA_NEGATIVE)
                    comma_shift[shift] = 1'b1;
                if (window[shift + 10 * position +: 10] == COMMA_POSITIVE)
                    comma_shift[shift] = 1'b1;
            end
        end
    end

    reg [48:0] window_1;
    reg [9:0]  comma_1;
    reg        valid_1;

    always @(posedge clk) begin
        window_1 <= window;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comma_1 <= 10'd0;
            valid_1 <= 1'b0;
        end else begin
            comma_1 <= comma_shift;
            valid_1 <= valid_in & fill_done;
        end
    end

    // Lock decision
    // The shift register holds 9 for offset 0, which takes the four codes that
    // start at the newest cycle's bit 0.
    reg  [3:0] lock_shift;
    reg        lock_state;
    wire       locked_now;
    wire       comma_any;
    wire       comma_current;
    reg  [3:0] comma_first;
    wire       comma_taken;
    wire       comma_in_flight;
    integer    candidate;

    // The decoder's unlock comes three cycles after the decision on the third
    // error word. A comma taken for a word in between has locked again, so the
    // unlock is dropped then.
    assign comma_taken = valid_1 & comma_any;
    assign locked_now = lock_state & ~(error_unlock & ~comma_in_flight);
    assign comma_any = |comma_1;
    assign comma_current = comma_1[lock_shift];

    always @* begin
        comma_first = 4'd0;
        for (candidate = 9; candidate >= 0; candidate = candidate - 1) begin
            if (comma_1[candidate])
                comma_first = candidate[3:0];
        end
    end

    wire       move_lock;
    wire [3:0] shift_next;
    wire       locked_next;

    assign move_lock = valid_1 & comma_any & ~(locked_now & comma_current);
    assign shift_next = move_lock ? comma_first : lock_shift;
    assign locked_next = move_lock | locked_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_shift <= 4'd9;
            lock_state <= 1'b0;
        end else begin
            lock_shift <= shift_next;
            lock_state <= locked_next;
        end
    end

    reg [48:0] window_2;
    reg [3:0]  shift_2;
    reg        valid_2;
    reg        locked_2;
    reg        loss_2;
    reg        comma_2;
    reg        comma_decoding;

    always @(posedge clk) begin
        window_2 <= window_1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_2 <= 4'd9;
            valid_2 <= 1'b0;
            locked_2 <= 1'b0;
            loss_2 <= 1'b0;
            comma_2 <= 1'b0;
        end else begin
            shift_2 <= shift_next;
            valid_2 <= valid_1;
            locked_2 <= locked_next;
            loss_2 <= move_lock & locked_now;
            comma_2 <= comma_taken;
        end
    end

    // Code selection
    reg [39:0] codes_aligned;

    always @* begin
        case (shift_2)
            4'd0: codes_aligned = window_2[39:0];
            4'd1: codes_aligned = window_2[40:1];
            4'd2: codes_aligned = window_2[41:2];
            4'd3: codes_aligned = window_2[42:3];
            4'd4: codes_aligned = window_2[43:4];
            4'd5: codes_aligned = window_2[44:5];
            4'd6: codes_aligned = window_2[45:6];
            4'd7: codes_aligned = window_2[46:7];
            4'd8: codes_aligned = window_2[47:8];
            default: codes_aligned = window_2[48:9];
        endcase
    end

    always @(posedge clk) begin
        codes <= codes_aligned;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            codes_valid <= 1'b0;
            codes_locked <= 1'b0;
            codes_loss <= 1'b0;
            codes_comma <= 1'b0;
            comma_decoding <= 1'b0;
        end else begin
            codes_valid <= valid_2;
            codes_locked <= locked_2;
            codes_loss <= loss_2;
            codes_comma <= comma_2;
            comma_decoding <= codes_comma;
        end
    end

    // Words between the decision and the decoder's error check
    assign comma_in_flight = comma_2 | codes_comma | comma_decoding;

endmodule
