// DisplayPort descrambler for four symbols per cycle
// The 16-bit LFSR steps eight times for every symbol, K symbols included, and
// data symbols are XORed with its top bit at each step. SR in any position reseeds
// it to FFFFh for the symbols after it. The descrambler counts as seeded from an
// SR until a comma loss or until 512 lines have passed without another SR. A line
// counts at each BS, except the BS that closes BS BF BF BS (enhanced framing).
// A word is marked aligned only if the descrambler was seeded before and after
// it, because the data ahead of a first SR in the same word is not descrambled.
// An SR decoded while the comma is not locked does not seed it, since random
// data at a wrong code offset can look like K28.0.
module dptrg_descrambler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [43:0] symbols,
    input  wire        symbols_valid,
    input  wire        symbols_locked,
    input  wire        symbols_loss,
    output reg  [43:0] descrambled,
    output reg         descrambled_valid,
    output reg         bs_present,
    output reg         sr_present,
    output reg         aligned
);

    localparam [8:0] SYMBOL_BS = 9'h1BC;
    localparam [8:0] SYMBOL_SR = 9'h11C;
    localparam [8:0] SYMBOL_BF = 9'h17C;
    localparam [9:0] BS_LIMIT = 10'd512;

    // Control symbols
    reg [3:0] is_bs;
    reg [3:0] is_sr;
    reg [3:0] is_bf;
    integer   slot;

    always @* begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            is_bs[slot] = (symbols[11 * slot +: 9] == SYMBOL_BS);
            is_sr[slot] = (symbols[11 * slot +: 9] == SYMBOL_SR);
            is_bf[slot] = (symbols[11 * slot +: 9] == SYMBOL_BF);
        end
    end

    // BS that closes BS BF BF BS
    // The sequence may start in the previous valid word, so the BS flags of its
    // slots 1 to 3 and the BF flags of its slots 2 and 3 are kept. Symbol i of
    // the sequences below is slot i - 3 of this word.
    reg  [3:1] previous_bs;
    reg  [3:2] previous_bf;
    wire [6:0] sequence_bs;
    wire [5:1] sequence_bf;
    reg  [3:0] bs_closing;
    integer    closing_slot;

    assign sequence_bs = {is_bs, previous_bs};
    assign sequence_bf = {is_bf[2:0], previous_bf};

    always @* begin
        for (closing_slot = 0; closing_slot < 4; closing_slot = closing_slot + 1)
            bs_closing[closing_slot] = sequence_bs[closing_slot + 3] & sequence_bf[closing_slot + 2]
                                     & sequence_bf[closing_slot + 1] & sequence_bs[closing_slot];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_bs <= 3'd0;
            previous_bf <= 2'd0;
        end else if (symbols_valid) begin
            previous_bs <= is_bs[3:1];
            previous_bf <= is_bf[3:2];
        end
    end

    // Scrambler sequence
    // The LFSR is linear, so its state at each slot is an XOR network of the word's starting
    // state, and after an SR it is one of four constants. The SR flags then only select among
    // precomputed states, instead of rippling through all 32 steps.
    function [15:0] advance_symbol;
        input [15:0] state;
        integer step;
        begin
            advance_symbol = state;
            for (step = 0; step < 8; step = step + 1)
                advance_symbol = {advance_symbol[14:0], 1'b0} ^ (advance_symbol[15] ? 16'h0039 : 16'h0000);
        end
    endfunction

    function [7:0] symbol_mask;
        input [15:0] state;
        integer step;
        reg [15:0] running;
        begin
            running = state;
            for (step = 0; step < 8; step = step + 1) begin
                symbol_mask[step] = running[15];
                running = {running[14:0], 1'b0} ^ (running[15] ? 16'h0039 : 16'h0000);
            end
        end
    endfunction

    localparam [15:0] SEED = 16'hFFFF;
    localparam [15:0] SEED_1 = advance_symbol(SEED);
    localparam [15:0] SEED_2 = advance_symbol(SEED_1);
    localparam [15:0] SEED_3 = advance_symbol(SEED_2);

    reg  [15:0] lfsr;
    wire [15:0] free_1 = advance_symbol(lfsr);
    wire [15:0] free_2 = advance_symbol(free_1);
    wire [15:0] free_3 = advance_symbol(free_2);
    wire [15:0] free_4 = advance_symbol(free_3);

    // State at the start of each slot and after the word
    reg [15:0] slot_state [0:4];

    always @* begin
        slot_state[0] = lfsr;

        if (is_sr[0])
            slot_state[1] = SEED;
        else
            slot_state[1] = free_1;

        if (is_sr[1])
            slot_state[2] = SEED;
        else if (is_sr[0])
            slot_state[2] = SEED_1;
        else
            slot_state[2] = free_2;

        if (is_sr[2])
            slot_state[3] = SEED;
        else if (is_sr[1])
            slot_state[3] = SEED_1;
        else if (is_sr[0])
            slot_state[3] = SEED_2;
        else
            slot_state[3] = free_3;

        if (is_sr[3])
            slot_state[4] = SEED;
        else if (is_sr[2])
            slot_state[4] = SEED_1;
        else if (is_sr[1])
            slot_state[4] = SEED_2;
        else if (is_sr[0])
            slot_state[4] = SEED_3;
        else
            slot_state[4] = free_4;
    end

    wire [31:0] mask = {symbol_mask(slot_state[3]), symbol_mask(slot_state[2]),
                        symbol_mask(slot_state[1]), symbol_mask(slot_state[0])};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lfsr <= SEED;
        else if (symbols_valid)
            lfsr <= slot_state[4];
    end

    // Data symbols only
    reg [43:0] output_symbols;
    integer    data_slot;

    always @* begin
        output_symbols = symbols;
        for (data_slot = 0; data_slot < 4; data_slot = data_slot + 1) begin
            if (!symbols[11 * data_slot + 8])
                output_symbols[11 * data_slot +: 8] = symbols[11 * data_slot +: 8] ^ mask[8 * data_slot +: 8];
        end
    end

    // Line count since the last SR
    reg  [9:0]  bs_count;
    reg  [2:0]  bs_added;
    reg  [10:0] bs_sum;
    reg  [9:0]  bs_count_next;
    reg         seeded;
    reg         seeded_next;
    integer     count_slot;

    always @* begin
        bs_added = 3'd0;
        for (count_slot = 0; count_slot < 4; count_slot = count_slot + 1) begin
            if (is_sr[count_slot])
                bs_added = 3'd0;
            else if (is_bs[count_slot] && !bs_closing[count_slot])
                bs_added = bs_added + 3'd1;
        end

        bs_sum = {1'b0, bs_count} + {8'd0, bs_added};
        if (|is_sr)
            bs_count_next = {7'd0, bs_added};
        else if (bs_sum >= {1'b0, BS_LIMIT})
            bs_count_next = BS_LIMIT;
        else
            bs_count_next = bs_sum[9:0];

        seeded_next = seeded;
        if (symbols_loss)
            seeded_next = 1'b0;
        if (bs_count_next == BS_LIMIT)
            seeded_next = 1'b0;
        if (symbols_locked && (|is_sr))
            seeded_next = 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bs_count <= 10'd0;
            seeded <= 1'b0;
        end else if (symbols_valid) begin
            bs_count <= bs_count_next;
            seeded <= seeded_next;
        end
    end

    // Output register
    always @(posedge clk) begin
        descrambled <= output_symbols;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descrambled_valid <= 1'b0;
            bs_present <= 1'b0;
            sr_present <= 1'b0;
            aligned <= 1'b0;
        end else begin
            descrambled_valid <= symbols_valid;
            bs_present <= |is_bs;
            sr_present <= |is_sr;
            aligned <= symbols_locked & seeded & seeded_next;
        end
    end

endmodule
