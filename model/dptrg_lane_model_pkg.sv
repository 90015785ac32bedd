// Reference model of one lane's receive side: comma alignment, decoding, descrambling, words and hits
package dptrg_lane_model_pkg;

    import dptrg_code_pkg::*;

    // The installed Verilator drops a store made in a loop of a class method when the same loop
    // calls another method, so class methods here call package functions only inside loops, and
    // package functions never call methods.

    localparam int COMPARATORS = 8;

    typedef struct {
        logic [8:0] symbol;
        bit         code_error;
        bit         disparity_error;
        bit         known;      // data is meaningful: descrambler state known and no code error
        int         serial;     // transmit serial of the source symbol, -1 for none
        int         word;       // index of the word that holds it
    } rx_symbol_t;

    typedef struct {
        int         cycle;      // bench lane cycle in which the word's last bit arrived
        bit         filler;     // sent inside a reset window, may or may not be written
        bit         bs;
        bit         sr;
        logic       aligned;    // x where the marker changes inside the word
        int         bs_slot;    // first position of K28.5, -1 for none
        int         first;      // index of its first symbol
    } rx_word_t;

    typedef struct {
        logic [8:0] pattern [4];
        logic [8:0] mask [4];
        bit         enable;
    } comparator_t;

    class lane_receiver;

        // Wire input of the current reset epoch
        logic [39:0] cycle_bits [$];
        int          cycle_number [$];
        bit          cycle_filler [$];
        int          bit_serial [$];         // serial of the code that starts at each bit, or -1

        // Results
        rx_symbol_t  symbols [$];
        rx_word_t    words [$];

        // Receiver state
        int          processed;
        bit          comma_locked;
        int          offset;
        bit          disparity;
        logic [15:0] lfsr;
        bit          lfsr_known;
        bit          seeded;
        int          bs_count;
        int          error_cycles;

        comparator_t comparator [COMPARATORS];

        function new();
            reset();
            for (int c = 0; c < COMPARATORS; c++) begin
                comparator[c].enable = 0;
                for (int i = 0; i < 4; i++) begin
                    comparator[c].pattern[i] = '0;
                    comparator[c].mask[i] = '0;
                end
            end
        endfunction

        function void reset();
            cycle_bits.delete();
            cycle_number.delete();
            cycle_filler.delete();
            bit_serial.delete();
            symbols.delete();
            words.delete();
            processed = 0;
            comma_locked = 0;
            offset = 0;
            disparity = 0;
            lfsr = SEED;
            lfsr_known = 0;
            seeded = 0;
            bs_count = 0;
            error_cycles = 0;
        endfunction

        // One valid lane cycle as sent; starts lists the bit positions (0 to 39) and serials of codes
        function void receive(int cycle, logic [39:0] bits, bit filler, int starts [$], int serials [$]);
            int base = 40 * cycle_bits.size();
            cycle_bits.push_back(bits);
            cycle_number.push_back(cycle);
            cycle_filler.push_back(filler);
            for (int i = 0; i < 40; i++)
                bit_serial.push_back(-1);
            foreach (starts[i])
                bit_serial[base + starts[i]] = serials[i];
            update();
        endfunction

        // Process every cycle received. A cycle completes the word whose last code ends in its
        // bits 0 to 9, so the window holds the previous cycle and this one.
        function void update();
            while (processed < cycle_bits.size()) begin
                int base = 40 * processed;
                int found = -1;
                bit found_current = 0;
                int errors = 0;
                rx_word_t word;
                bit aligned_start;
                int first_code;
                logic [79:0] window;

                // Comma search over the codes that end in this cycle
                window = {cycle_bits[processed], processed > 0 ? cycle_bits[processed - 1] : 40'h0};
                for (int k = 31; k <= 70; k++)
                    if (is_comma_code(window[k +: 10])) begin
                        if (found < 0)
                            found = k % 10;
                        if (comma_locked && k % 10 == offset)
                            found_current = 1;
                    end
                if (found >= 0 && !comma_locked) begin
                    comma_locked = 1;
                    offset = found;
                end else if (found >= 0 && !found_current) begin
                    offset = found;
                    seeded = 0;
                end

                // Four codes of the word, the last one starting at window bit 40 + offset - 10 (offset 0: 40)
                first_code = (offset == 0 ? 40 : 30 + offset) - 30;
                aligned_start = comma_locked && seeded;
                word.first = symbols.size();
                word.filler = cycle_filler[processed];
                word.bs = 0;
                word.sr = 0;
                word.bs_slot = -1;
                for (int m = 0; m < 4; m++) begin
                    int start = base - 40 + first_code + 10 * m;
                    rx_symbol_t symbol;
                    bit code_error;
                    bit disparity_error;
                    logic [8:0] decoded;
                    decoded = decode(window[first_code + 10 * m +: 10], disparity, disparity, code_error, disparity_error);
                    symbol.code_error = code_error;
                    symbol.disparity_error = disparity_error;
                    symbol.serial = start >= 0 ? bit_serial[start] : -1;
                    symbol.word = words.size();
                    symbol.known = !code_error && (decoded[8] || lfsr_known);
                    symbol.symbol = scramble(decoded, lfsr);
                    if (code_error)
                        errors++;
                    // An SR decoded while the aligner is unlocked reseeds the LFSR but does not
                    // count as seeding it
                    if (decoded == SYMBOL_SR && !code_error) begin
                        lfsr_known = 1;
                        seeded = comma_locked;
                        bs_count = 0;
                        word.sr = 1;
                    end
                    if (decoded == SYMBOL_BS && !code_error) begin
                        if (word.bs_slot < 0)
                            word.bs_slot = m;
                        word.bs = 1;
                        bs_count++;
                        if (bs_count >= 512)
                            seeded = 0;
                    end
                    symbols.push_back(symbol);
                end

                // Three cycles in a row with a code error unlock the aligner
                if (comma_locked) begin
                    error_cycles = errors > 0 ? error_cycles + 1 : 0;
                    if (error_cycles == 3) begin
                        comma_locked = 0;
                        error_cycles = 0;
                        seeded = 0;
                    end
                end

                word.aligned = (aligned_start == (comma_locked && seeded)) ? (comma_locked && seeded) : 1'bx;
                word.cycle = cycle_number[processed];
                words.push_back(word);
                processed++;
            end
        endfunction

    endclass

    // Symbol index of a transmit serial in the current epoch, -1 if it was not received
    function automatic int rx_symbol_of_serial(lane_receiver rx, int serial);
        for (int i = rx.symbols.size() - 1; i >= 0; i--)
            if (rx.symbols[i].serial == serial)
                return i;
        return -1;
    endfunction

    // First word at or after a word index that holds a BS, -1 if none yet
    function automatic int rx_next_bs_word(lane_receiver rx, int from);
        for (int w = from; w < rx.words.size(); w++)
            if (rx.words[w].bs)
                return w;
        return -1;
    endfunction

    function automatic bit symbol_matches(logic [8:0] value, logic [8:0] pattern, logic [8:0] mask);
        return ((value ^ pattern) & mask) == 9'h000;
    endfunction

    // Hit of comparator c whose pattern ends at a symbol index; positions 0 to 2 of a word
    // need a valid history
    function automatic bit rx_hit(lane_receiver rx, int index, int c, bit history_valid);
        int position;
        if (!rx.comparator[c].enable || index < 3)
            return 0;
        position = index - rx.words[rx.symbols[index].word].first;
        if (position < 3 && !history_valid)
            return 0;
        for (int i = 0; i < 4; i++)
            if (!symbol_matches(rx.symbols[index - 3 + i].symbol, rx.comparator[c].pattern[i], rx.comparator[c].mask[i]))
                return 0;
        return 1;
    endfunction

endpackage
