// 8b/10b decoding of four codes per cycle with code and disparity checks
// The first stage looks each code up on its own and prepares its ending running
// disparity and its disparity error for either starting disparity. The second
// stage carries the running disparity through the four positions, which is then
// one two-input multiplexer per code. Three consecutive valid words with a code
// error while locked unlock the aligner and count as a comma loss, and a move of
// the lock starts the run again.
module dptrg_decode_8b10b (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [39:0] codes,
    input  wire        codes_valid,
    input  wire        codes_locked,
    input  wire        codes_loss,
    input  wire        codes_comma,
    output reg  [43:0] symbols,
    output reg         symbols_valid,
    output reg         symbols_locked,
    output reg         symbols_loss,
    output reg         error_unlock
);

    // Aligner feedback takes this many cycles, and the words in flight meanwhile
    // were still taken as locked there. They count as unlocked here up to the
    // first one that holds a comma, which locks again.
    localparam [1:0] FEEDBACK_CYCLES = 2'd3;

    // Lookup of one code
    // Result: {end+ , end- , error+ , error- , code error, K, data}, where end
    // and error give the running disparity after the code (1 positive) and the
    // disparity error for a starting running disparity of plus or minus.
    function [13:0] lookup;
        input [9:0] code;
        reg [5:0] six;
        reg [3:0] four;
        reg [3:0] four_k28;
        reg [4:0] x;
        reg [2:0] y;
        reg [2:0] y_k28;
        reg       six_valid;
        reg       four_valid;
        reg       k28;
        reg       k_flag;
        reg       valid;
        reg [2:0] ones_six;
        reg [2:0] ones_four;
        reg       six_needs;
        reg       six_needs_plus;
        reg       six_sets;
        reg       six_sets_plus;
        reg       four_needs;
        reg       four_needs_plus;
        reg       four_sets;
        reg       four_sets_plus;
        reg       middle_minus;
        reg       middle_plus;
        reg       error_minus;
        reg       error_plus;
        reg       end_minus;
        reg       end_plus;
        begin
            six = {code[0], code[1], code[2], code[3], code[4], code[5]};
            four = {code[6], code[7], code[8], code[9]};

            // 5b/6b
            six_valid = 1'b1;
            k28 = 1'b0;
            case (six)
                6'b100111, 6'b011000: x = 5'd0;
                6'b011101, 6'b100010: x = 5'd1;
                6'b101101, 6'b010010: x = 5'd2;
                6'b110001:            x = 5'd3;
                6'b110101, 6'b001010: x = 5'd4;
                6'b101001:            x = 5'd5;
                6'b011001:            x = 5'd6;
                6'b111000, 6'b000111: x = 5'd7;
                6'b111001, 6'b000110: x = 5'd8;
                6'b100101:            x = 5'd9;
                6'b010101:            x = 5'd10;
                6'b110100:            x = 5'd11;
                6'b001101:            x = 5'd12;
                6'b101100:            x = 5'd13;
                6'b011100:            x = 5'd14;
                6'b010111, 6'b101000: x = 5'd15;
                6'b011011, 6'b100100: x = 5'd16;
                6'b100011:            x = 5'd17;
                6'b010011:            x = 5'd18;
                6'b110010:            x = 5'd19;
                6'b001011:            x = 5'd20;
                6'b101010:            x = 5'd21;
                6'b011010:            x = 5'd22;
                6'b111010, 6'b000101: x = 5'd23;
                6'b110011, 6'b001100: x = 5'd24;
                6'b100110:            x = 5'd25;
                6'b010110:            x = 5'd26;
                6'b110110, 6'b001001: x = 5'd27;
                6'b001110:            x = 5'd28;
                6'b101110, 6'b010001: x = 5'd29;
                6'b011110, 6'b100001: x = 5'd30;
                6'b101011, 6'b010100: x = 5'd31;
                6'b001111, 6'b110000: begin
                    x = 5'd28;
                    k28 = 1'b1;
                end
                default: begin
                    x = 5'd0;
                    six_valid = 1'b0;
                end
            endcase

            // 3b/4b
            four_valid = 1'b1;
            case (four)
                4'b1011, 4'b0100: y = 3'd0;
                4'b1001:          y = 3'd1;
                4'b0101:          y = 3'd2;
                4'b1100, 4'b0011: y = 3'd3;
                4'b1101, 4'b0010: y = 3'd4;
                4'b1010:          y = 3'd5;
                4'b0110:          y = 3'd6;
                4'b1110, 4'b0001: y = 3'd7;
                4'b0111, 4'b1000: y = 3'd7;
                default: begin
                    y = 3'd0;
                    four_valid = 1'b0;
                end
            endcase

            // K28 after 110000 carries the complement of its RD- 4b code
            four_k28 = (six == 6'b110000) ? ~four : four;
            case (four_k28)
                4'b0100: y_k28 = 3'd0;
                4'b1001: y_k28 = 3'd1;
                4'b0101: y_k28 = 3'd2;
                4'b0011: y_k28 = 3'd3;
                4'b0010: y_k28 = 3'd4;
                4'b1010: y_k28 = 3'd5;
                4'b0110: y_k28 = 3'd6;
                4'b1000: y_k28 = 3'd7;
                default: y_k28 = 3'd0;
            endcase

            // Sub-block disparity rules
            ones_six = {2'b00, six[0]} + {2'b00, six[1]} + {2'b00, six[2]}
                     + {2'b00, six[3]} + {2'b00, six[4]} + {2'b00, six[5]};
            ones_four = {2'b00, four[0]} + {2'b00, four[1]} + {2'b00, four[2]} + {2'b00, four[3]};

            six_needs = (ones_six == 3'd4) | (ones_six == 3'd2) | (six == 6'b111000) | (six == 6'b000111);
            six_needs_plus = (ones_six == 3'd2) | (six == 6'b000111);
            six_sets = (ones_six != 3'd3) | (six == 6'b111000) | (six == 6'b000111);
            six_sets_plus = (ones_six > 3'd3) | (six == 6'b000111);

            four_needs = (ones_four == 3'd3) | (ones_four == 3'd1) | (four == 4'b1100) | (four == 4'b0011);
            four_needs_plus = (ones_four == 3'd1) | (four == 4'b0011);
            four_sets = (ones_four != 3'd2) | (four == 4'b1100) | (four == 4'b0011);
            four_sets_plus = (ones_four > 3'd2) | (four == 4'b0011);

            // Whole-code membership in the tables
            if (k28) begin
                valid = (four_k28 == 4'b0100) | (four_k28 == 4'b1001) | (four_k28 == 4'b0101)
                      | (four_k28 == 4'b0011) | (four_k28 == 4'b0010) | (four_k28 == 4'b1010)
                      | (four_k28 == 4'b0110) | (four_k28 == 4'b1000);
                y = y_k28;
                k_flag = 1'b1;
            end else begin
                valid = six_valid & four_valid;
                if (six_sets && four_needs && (six_sets_plus != four_needs_plus))
                    valid = 1'b0;
                k_flag = 1'b0;
                case (four)
                    4'b1110: begin
                        if ((x == 5'd17) || (x == 5'd18) || (x == 5'd20))
                            valid = 1'b0;
                    end
                    4'b0001: begin
                        if ((x == 5'd11) || (x == 5'd13) || (x == 5'd14))
                            valid = 1'b0;
                    end
                    4'b0111: begin
                        if ((x == 5'd23) || (x == 5'd27) || (x == 5'd29) || (x == 5'd30))
                            k_flag = 1'b1;
                        else if ((x != 5'd17) && (x != 5'd18) && (x != 5'd20))
                            valid = 1'b0;
                    end
                    4'b1000: begin
                        if ((x == 5'd23) || (x == 5'd27) || (x == 5'd29) || (x == 5'd30))
                            k_flag = 1'b1;
                        else if ((x != 5'd11) && (x != 5'd13) && (x != 5'd14))
                            valid = 1'b0;
                    end
                    default: begin
                    end
                endcase
            end

            // Running disparity for each starting value
            middle_minus = six_sets ? six_sets_plus : 1'b0;
            middle_plus = six_sets ? six_sets_plus : 1'b1;
            error_minus = (six_needs & six_needs_plus) | (four_needs & (four_needs_plus != middle_minus));
            error_plus = (six_needs & ~six_needs_plus) | (four_needs & (four_needs_plus != middle_plus));
            end_minus = four_sets ? four_sets_plus : middle_minus;
            end_plus = four_sets ? four_sets_plus : middle_plus;

            if (valid)
                lookup = {end_plus, end_minus, error_plus, error_minus, 1'b0, k_flag, y, x};
            else
                lookup = {end_plus, end_minus, 2'b00, 1'b1, 1'b0, 8'h00};
        end
    endfunction

    // Code lookup
    reg [13:0] looked [0:3];
    reg        valid_1;
    reg        locked_1;
    reg        loss_1;
    reg        comma_1;
    integer    index;

    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1)
            looked[index] <= lookup(codes[10 * index +: 10]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            locked_1 <= 1'b0;
            loss_1 <= 1'b0;
            comma_1 <= 1'b0;
        end else begin
            valid_1 <= codes_valid;
            locked_1 <= codes_locked;
            loss_1 <= codes_loss;
            comma_1 <= codes_comma;
        end
    end

    // Running disparity through the four positions
    reg        disparity;
    reg [4:0]  disparity_chain;
    reg [3:0]  disparity_error;
    reg [3:0]  code_error;
    integer    slot;

    always @* begin
        disparity_chain[0] = disparity;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            code_error[slot] = looked[slot][9];
            disparity_error[slot] = disparity_chain[slot] ? looked[slot][11] : looked[slot][10];
            disparity_chain[slot + 1] = disparity_chain[slot] ? looked[slot][13] : looked[slot][12];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            disparity <= 1'b0;
        else if (valid_1)
            disparity <= disparity_chain[4];
    end

    // Code error run while locked
    // A move of the lock (loss_1) starts the run at the new offset, so errors
    // counted at the old offset never unlock it. A comma in the word that ends
    // the run locks again at once, so that word still counts as a loss but
    // sends no unlock.
    reg  [1:0] error_run;
    reg  [1:0] suppress;
    wire       stale_word;
    wire       locked_word;
    wire       error_word;
    wire       error_loss;
    wire       unlock_word;

    assign stale_word = (suppress != 2'd0) & ~comma_1;
    assign locked_word = locked_1 & ~stale_word;
    assign error_word = valid_1 & locked_word & (|code_error);
    assign error_loss = error_word & (error_run == 2'd2) & ~loss_1;
    assign unlock_word = error_loss & ~comma_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_run <= 2'd0;
            suppress <= 2'd0;
            error_unlock <= 1'b0;
        end else begin
            if (error_loss)
                error_run <= 2'd0;
            else if (error_word && loss_1)
                error_run <= 2'd1;
            else if (error_word)
                error_run <= error_run + 2'd1;
            else if (valid_1)
                error_run <= 2'd0;

            if (unlock_word)
                suppress <= FEEDBACK_CYCLES;
            else if (comma_1)
                suppress <= 2'd0;
            else if (suppress != 2'd0)
                suppress <= suppress - 2'd1;

            error_unlock <= unlock_word;
        end
    end

    // Decoded symbols
    integer output_index;

    always @(posedge clk) begin
        for (output_index = 0; output_index < 4; output_index = output_index + 1)
            symbols[11 * output_index +: 11] <= {disparity_error[output_index], code_error[output_index], looked[output_index][8:0]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbols_valid <= 1'b0;
            symbols_locked <= 1'b0;
            symbols_loss <= 1'b0;
        end else begin
            symbols_valid <= valid_1;
            symbols_locked <= locked_word & ~unlock_word;
            symbols_loss <= loss_1 | error_loss;
        end
    end

endmodule
