// Deskew merge of the four lanes into one 16-symbol word per lane word.
// It hunts all lanes to a blanking start, locks once the four held timestamps lie within
// 128 of the newest, no lane holds a blanking start that another has passed and no lane
// holds the closing BS of an enhanced-framing pair, then
// strobes the lanes in lockstep and rotates each lane by its blanking-start slot over two
// successive words. A lock ends at a word read after words lost to a full deskew buffer,
// so no merged word joins lane words from both sides of the loss. Every delivered word
// also feeds the sequencer conditions once, rotated when merged and at its lane position
// otherwise.
module dptrg_merge #(
    parameter COMPARATORS = 8
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        test_enable,

    input  wire [3:0]                  lane_ready,
    input  wire [63:0]                 lane_stamp,
    input  wire [7:0]                  lane_bs_slot,
    input  wire [35:0]                 lane_level,
    input  wire [3:0]                  lane_word_valid,
    input  wire [3:0]                  lane_word_discard,
    input  wire [255:0]                lane_word,
    input  wire [16*COMPARATORS-1:0]   lane_hits,
    output reg  [3:0]                  lane_strobe,
    output reg  [3:0]                  lane_hunt,

    input  wire                        merge_enable,
    input  wire [23:0]                 hunt_timeout,
    input  wire                        realign_request,
    input  wire [31:0]                 cycles,

    output wire                        locked,
    output wire                        hunting,
    output wire [3:0]                  lanes_ready,
    output reg  [3:0]                  lanes_aligned,
    output reg  [31:0]                 merged_words,

    output reg                         merged_valid,
    output reg                         merged_first,
    output reg  [143:0]                merged_symbols,
    output reg  [15:0]                 merged_accepted,
    output reg  [7:0]                  merged_index,
    output reg  [15:0]                 merged_stamp,

    output reg  [16*COMPARATORS-1:0]   condition_hits,
    output reg  [31:0]                 condition_errors,
    output reg  [3:0]                  aligned_fell,
    output reg                         lock_taken,
    output reg                         lock_ended,
    output reg                         realign_taken,
    output reg                         hunt_expired,

    output reg                         link_record_valid,
    output reg  [63:0]                 link_record
);

    localparam HITS = 4 * COMPARATORS;
    localparam [2:0] GUARD_CYCLES = 3'd7;
    localparam [15:0] SHORT_HUNT = 16'd16;
    localparam [15:0] LONG_HUNT = 16'd32;
    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_HUNT = 2'd1;
    localparam [1:0] STATE_LOCKED = 2'd2;
    localparam [8:0] BS_SYMBOL = 9'h1BC;
    localparam [3:0] RECORD_LINK = 4'd3;
    localparam [3:0] EVENT_LOCK = 4'd0;
    localparam [3:0] EVENT_REALIGN = 4'd1;
    localparam [3:0] EVENT_TIMEOUT = 4'd2;
    localparam [3:0] EVENT_HIGH_WATER = 4'd3;

    // Lane port registers
    reg [3:0]       ready_q;
    reg [63:0]      stamp_q;
    reg [7:0]       slot_q;
    reg [35:0]      level_q;
    reg [3:0]       high_level;
    reg [3:0]       valid_q;
    reg [3:0]       discard_q;
    reg [175:0]     symbols_q;
    reg [15:0]      bs_symbol_q;
    reg [3:0]       bs_marker_q;
    reg [3:0]       sr_marker_q;
    reg [3:0]       aligned_marker_q;
    reg [3:0]       dropped_marker_q;
    reg [63:0]      word_stamp_q;
    reg [HITS*4-1:0] hits_q;

    always @(posedge clk or negedge rst_n) begin : port_registers
        integer lane;
        integer slot;

        if (!rst_n) begin
            ready_q <= 4'd0;
            stamp_q <= 64'd0;
            slot_q <= 8'd0;
            level_q <= 36'd0;
            high_level <= 4'd0;
            valid_q <= 4'd0;
            discard_q <= 4'd0;
            symbols_q <= 176'd0;
            bs_symbol_q <= 16'd0;
            bs_marker_q <= 4'd0;
            sr_marker_q <= 4'd0;
            aligned_marker_q <= 4'd0;
            dropped_marker_q <= 4'd0;
            word_stamp_q <= 64'd0;
            hits_q <= {HITS*4{1'b0}};
        end else begin
            ready_q <= lane_ready;
            stamp_q <= lane_stamp;
            slot_q <= lane_bs_slot;
            level_q <= lane_level;
            // High water is decoded here from the lane levels, so that the lock end does not wait for it
            for (lane = 0; lane < 4; lane = lane + 1)
                high_level[lane] <= lane_level[9*lane + 8] | (lane_level[9*lane + 7] & lane_level[9*lane + 6]);
            valid_q <= lane_word_valid;
            discard_q <= lane_word_discard;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                symbols_q[44*lane +: 44] <= lane_word[64*lane +: 44];
                // BS is recognized here, so that the slot check after the rotation selects single bits
                for (slot = 0; slot < 4; slot = slot + 1)
                    bs_symbol_q[4*lane + slot] <= lane_word[64*lane + 11*slot +: 9] == BS_SYMBOL;
                bs_marker_q[lane] <= lane_word[64*lane + 44];
                sr_marker_q[lane] <= lane_word[64*lane + 45];
                aligned_marker_q[lane] <= lane_word[64*lane + 46];
                dropped_marker_q[lane] <= lane_word[64*lane + 47];
                word_stamp_q[16*lane +: 16] <= lane_word[64*lane + 48 +: 16];
            end
            hits_q <= lane_hits;
        end
    end

    reg [1:0] state;
    wire idle_state = state == STATE_IDLE;
    wire hunt_state = state == STATE_HUNT;
    wire locked_state = state == STATE_LOCKED;

    assign locked = locked_state;
    assign hunting = hunt_state;
    assign lanes_ready = ready_q;

    // Strobes in flight
    // A strobed word reaches the port registers five edges after the strobe register. A
    // strobe counts as in flight until its delivery has reached the registered level with
    // two cycles to spare, so a lane that updates rd_level late is never over-read.
    reg  [5:0] strobe_history;
    reg  [2:0] in_flight;
    reg  [3:0] word_available;
    wire       expected = strobe_history[4];

    always @* begin : count_in_flight
        integer lane;
        integer other;

        in_flight = {2'd0, lane_strobe[0]};
        for (other = 0; other < 6; other = other + 1)
            in_flight = in_flight + {2'd0, strobe_history[other]};
        for (lane = 0; lane < 4; lane = lane + 1)
            word_available[lane] = level_q[9*lane +: 9] > {6'd0, in_flight};
    end

    // Lock end
    // A word with the dropped marker follows words lost to a full buffer. Read after the
    // lock's first word (prev_pending), it ends the lock as a lost word before it is merged
    // with the lane's word before it. The lock's first word is the held word, which is merged
    // only with the words after it.
    reg        prev_pending;
    wire [3:0] read_word = valid_q & ~discard_q;
    wire       all_read = &read_word;
    wire       any_read = |read_word;
    wire       high_water = |high_level;
    wire       lost_word = expected ? ~all_read : any_read;
    wire       read_after_loss = prev_pending & (|(read_word & dropped_marker_q));
    reg        mismatch_q;
    wire       end_request = realign_request | high_water | mismatch_q | read_after_loss;
    wire       end_cause = end_request | lost_word;
    wire       lock_end = locked_state & (~merge_enable | end_cause);
    wire       realign_end = locked_state & merge_enable & end_cause;
    wire       strobe_next = locked_state & ~lock_end & (&word_available);

    // Merge of delivered words
    // deliver is a lock that goes on with an expected word, written without the lost-word
    // term, which is false whenever all four lanes deliver the expected word.
    wire deliver = locked_state & merge_enable & ~end_request & expected & all_read;
    wire forming = deliver & prev_pending;

    // Timestamp comparison while all lanes hold
    // A lane's ready is ignored for seven cycles after its hunt request, because the
    // registered ready still shows the old hold until the request has reached the lane.
    // The six pairwise differences are registered before they are compared, so the
    // decision comes two cycles after all four lanes hold.
    reg [11:0] guard;
    reg [3:0]  ready_seen;
    reg [3:0]  older;
    reg [95:0] difference;
    reg [95:0] difference_q;

    always @* begin : subtract_stamps
        integer lane;
        integer other;
        integer pair;

        for (lane = 0; lane < 4; lane = lane + 1)
            ready_seen[lane] = ready_q[lane] & (guard[3*lane +: 3] == 3'd0);
        pair = 0;
        difference = 96'd0;
        for (lane = 0; lane < 3; lane = lane + 1) begin
            for (other = lane + 1; other < 4; other = other + 1) begin
                difference[16*pair +: 16] = stamp_q[16*other +: 16] - stamp_q[16*lane +: 16];
                pair = pair + 1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            difference_q <= 96'd0;
        else
            difference_q <= difference;
    end

    always @* begin : compare_stamps
        integer lane;
        integer other;
        integer pair;
        reg [15:0] stamp_difference;

        older = 4'd0;
        pair = 0;
        for (lane = 0; lane < 3; lane = lane + 1) begin
            for (other = lane + 1; other < 4; other = other + 1) begin
                stamp_difference = difference_q[16*pair +: 16];
                if (!stamp_difference[15] && (stamp_difference > 16'd128))
                    older[lane] = 1'b1;
                if (stamp_difference[15] && (stamp_difference[14:0] != 15'd0) && !(&stamp_difference[15:7]))
                    older[other] = 1'b1;
                pair = pair + 1;
            end
        end
    end

    // Passed blanking start after a slot mismatch
    // A lane that has not delivered the mismatched BS skips its first held BS when that lies
    // at most 128 after the merged word's timestamp, without waiting for the other lanes. They
    // have passed that BS and stop a line later, and by then it would be at the high-water mark.
    reg [3:0]  skip_pending;
    reg [15:0] mismatch_stamp;
    reg [3:0]  skip_near;
    reg [3:0]  skip_near_q;
    reg [3:0]  skip_ready;

    always @* begin : skip_stamps
        integer lane;
        reg [15:0] stamp_difference;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            stamp_difference = stamp_q[16*lane +: 16] - mismatch_stamp;
            skip_near[lane] = stamp_difference[15] | (stamp_difference <= 16'd128);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_near_q <= 4'd0;
            skip_ready <= 4'd0;
        end else begin
            skip_near_q <= skip_near;
            skip_ready <= ready_seen;
        end
    end

    // Lanes draining after the high-water mark
    // This follows the lane's rule: a lane holding at rd_level 192 or more hunts on and
    // drains until its next hunt request. A hold seen within four cycles of a request is
    // the old hold or ends with the request, so it does not count.
    reg  [3:0] draining;
    wire [3:0] request_old;

    assign request_old[0] = guard[2:0] < 3'd5;
    assign request_old[1] = guard[5:3] < 3'd5;
    assign request_old[2] = guard[8:6] < 3'd5;
    assign request_old[3] = guard[11:9] < 3'd5;

    // Lanes that missed a hunt request
    // A lane ignores hunt requests during its reset and at the first edges after it, and
    // then waits idle. A lane that should hunt, and has words but neither holds nor
    // delivers one for seven cycles, is sent the request again.
    reg  [11:0] quiet_cycles;
    wire [3:0]  level_zero;
    wire [3:0]  quiet;
    wire [3:0]  quiet_long;

    assign level_zero[0] = level_q[8:0] == 9'd0;
    assign level_zero[1] = level_q[17:9] == 9'd0;
    assign level_zero[2] = level_q[26:18] == 9'd0;
    assign level_zero[3] = level_q[35:27] == 9'd0;
    assign quiet = {4{hunt_state}} & ~ready_q & ~valid_q & ~level_zero;
    assign quiet_long[0] = quiet_cycles[2:0] == 3'd7;
    assign quiet_long[1] = quiet_cycles[5:3] == 3'd7;
    assign quiet_long[2] = quiet_cycles[8:6] == 3'd7;
    assign quiet_long[3] = quiet_cycles[11:9] == 3'd7;

    // Hunts that stopped at a passed blanking start
    // All four lanes start a hunt at the same place of the stream. A hunt is measured in
    // timestamps from the first word delivered after the lane's hunt request, or from a
    // later word with the BS or SR marker (start_line). A lane that holds a BS less than
    // SHORT_HUNT after that first word, while another lane has hunted LONG_HUNT or more
    // without a line start, holds the blanking start that the other lane passed before
    // its hunt began, so it hunts on at once. Lengths within a lane do not depend on when
    // each lane's timestamp counter started.
    reg  [63:0] hunt_start;
    reg  [3:0]  start_line;
    reg  [3:0]  start_pending;
    reg  [3:0]  went_long;
    reg  [3:0]  passed_long;
    reg  [3:0]  hunt_short;
    reg  [3:0]  hunt_long;
    reg  [3:0]  hunt_short_q;
    reg  [3:0]  hunt_long_q;

    // Closing BS of an enhanced-framing pair
    // In BS BF BF BS the two BS lie three symbols apart, so with the opening BS at position
    // p of a word (1 to 3) the closing BS is at position p - 1 of the next word, and a lane
    // whose hunt starts at that next word holds the closing BS. last_bs keeps positions 1 to
    // 3 of the BS bits of the lane's latest delivered word, read or discarded. The lane
    // delivers its words in stream order and holds the word after the latest one, whatever
    // the lane_valid pattern, so a hold one position before a BS of that word is the closing
    // BS, and the lane hunts on at once. A lane that is sent a hunt request again has missed
    // one in a lane reset, which cleared its buffer, so its latest delivered word no longer
    // precedes the next word it holds and its last_bs is cleared. A word delivered at the
    // high-water mark or above may be the last before words lost to a full buffer, so its
    // positions are not kept either: a loss needs the buffer full, about 250 words or more
    // between the commit and write pointers, while that word or one within the pointer
    // synchronizers' lag of it stood at the head.
    reg  [11:0] last_bs;
    reg  [3:0]  closing;
    reg  [3:0]  closing_q;

    always @* begin : find_closing
        integer lane;
        reg [3:0]  opened;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            opened = {1'b0, last_bs[3*lane +: 3]};
            closing[lane] = ready_q[lane] & opened[slot_q[2*lane +: 2]];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            closing_q <= 4'd0;
        else
            closing_q <= closing;
    end

    always @* begin : measure_hunts
        integer lane;
        reg [15:0] held_length;
        reg [15:0] read_length;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            held_length = stamp_q[16*lane +: 16] - hunt_start[16*lane +: 16];
            read_length = word_stamp_q[16*lane +: 16] - hunt_start[16*lane +: 16];
            if (start_pending[lane]) begin
                held_length = 16'd0;
                read_length = 16'd0;
            end
            passed_long[lane] = valid_q[lane] & (read_length >= LONG_HUNT);
            hunt_short[lane] = start_pending[lane] | (~start_line[lane] & (held_length < SHORT_HUNT));
            hunt_long[lane] = ~draining[lane] & (went_long[lane] | (ready_q[lane] & (held_length >= LONG_HUNT)));
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hunt_short_q <= 4'd0;
            hunt_long_q <= 4'd0;
        end else begin
            hunt_short_q <= hunt_short;
            hunt_long_q <= hunt_long;
        end
    end

    reg        compare_first;
    reg        compare_valid;
    reg [3:0]  older_q;
    reg [23:0] hunt_timer;
    wire       all_ready = &ready_seen;
    wire       timeout_hit = hunt_state & (hunt_timeout != 24'd0) & (hunt_timer >= hunt_timeout);
    wire       all_low = ~(|level_q[8:6]) & ~(|level_q[17:15]) & ~(|level_q[26:24]) & ~(|level_q[35:33]);
    wire       new_start = hunt_state & merge_enable & (timeout_hit | realign_request);
    wire       drain_restart = hunt_state & merge_enable & ~new_start & (|draining) & all_low;
    wire       restart = new_start | drain_restart;
    wire       timeout_event = new_start & timeout_hit;
    wire [3:0] hold_checked = {4{hunt_state}} & skip_ready & ready_seen;
    wire [3:0] skip_hunt = {4{merge_enable & ~restart}} & skip_pending & hold_checked & skip_near_q;
    wire [3:0] resend = {4{merge_enable & ~restart}} & quiet & quiet_long;
    wire [3:0] split_hunt = {4{merge_enable & ~restart & (|hunt_long_q)}} & hold_checked & hunt_short_q;
    wire [3:0] pair_hunt = {4{merge_enable & ~restart}} & hold_checked & closing_q;
    wire       decide = hunt_state & merge_enable & ~restart & compare_valid & all_ready;
    wire       take_lock = decide & ~(|older_q) & ~(|skip_hunt) & ~(|split_hunt) & ~(|pair_hunt);
    wire       start = idle_state & merge_enable;
    wire       hunt_all = start | new_start | realign_end;
    wire [3:0] hunt_next = hunt_all ? 4'hF : ((drain_restart ? draining : 4'h0) | (decide ? older_q : 4'h0) |
                                              skip_hunt | split_hunt | pair_hunt | resend);

    // Hunt and lock control
    always @(posedge clk or negedge rst_n) begin : hunt_control
        integer lane;

        if (!rst_n) begin
            state <= STATE_IDLE;
            lane_strobe <= 4'd0;
            lane_hunt <= 4'd0;
            strobe_history <= 6'd0;
            guard <= 12'd0;
            compare_first <= 1'b0;
            compare_valid <= 1'b0;
            older_q <= 4'd0;
            hunt_timer <= 24'd0;
            draining <= 4'd0;
            quiet_cycles <= 12'd0;
            hunt_start <= 64'd0;
            start_line <= 4'd0;
            last_bs <= 12'd0;
            start_pending <= 4'd0;
            went_long <= 4'd0;
        end else begin
            if (!merge_enable)
                state <= STATE_IDLE;
            else if (start || realign_end)
                state <= STATE_HUNT;
            else if (take_lock)
                state <= STATE_LOCKED;

            lane_strobe <= {4{strobe_next}};
            lane_hunt <= hunt_next;
            strobe_history <= {strobe_history[4:0], lane_strobe[0]};

            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (hunt_next[lane])
                    guard[3*lane +: 3] <= GUARD_CYCLES;
                else if (guard[3*lane +: 3] != 3'd0)
                    guard[3*lane +: 3] <= guard[3*lane +: 3] - 3'd1;

                if (hunt_next[lane])
                    draining[lane] <= 1'b0;
                else if (ready_q[lane] && high_level[lane] && request_old[lane])
                    draining[lane] <= 1'b1;

                if (quiet[lane] && !hunt_next[lane] && (guard[3*lane +: 3] == 3'd0) && !quiet_long[lane])
                    quiet_cycles[3*lane +: 3] <= quiet_cycles[3*lane +: 3] + 3'd1;
                else if (!quiet[lane] || hunt_next[lane])
                    quiet_cycles[3*lane +: 3] <= 3'd0;

                if (hunt_next[lane])
                    start_pending[lane] <= 1'b1;
                else if (valid_q[lane])
                    start_pending[lane] <= 1'b0;

                if (hunt_next[lane])
                    went_long[lane] <= 1'b0;
                else if (passed_long[lane])
                    went_long[lane] <= 1'b1;

                if (valid_q[lane] && (start_pending[lane] || bs_marker_q[lane] || sr_marker_q[lane])) begin
                    hunt_start[16*lane +: 16] <= word_stamp_q[16*lane +: 16];
                    start_line[lane] <= bs_marker_q[lane] | sr_marker_q[lane];
                end

                if (resend[lane])
                    last_bs[3*lane +: 3] <= 3'd0;
                else if (valid_q[lane])
                    last_bs[3*lane +: 3] <= high_level[lane] ? 3'd0 : bs_symbol_q[4*lane + 1 +: 3];
            end

            compare_first <= hunt_state & all_ready;
            compare_valid <= compare_first & hunt_state & all_ready;
            older_q <= older;

            // The drain restart is no new start of the hunt, so the timeout counts on through it
            if (hunt_all)
                hunt_timer <= 24'd0;
            else if (hunt_state)
                hunt_timer <= hunt_timer + 24'd1;
        end
    end

    // Lane rotation
    reg [7:0] rotation;
    reg       fresh_lock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotation <= 8'd0;
            fresh_lock <= 1'b0;
            prev_pending <= 1'b0;
        end else begin
            if (take_lock)
                rotation <= slot_q;

            if (take_lock)
                fresh_lock <= 1'b1;
            else if (forming)
                fresh_lock <= 1'b0;

            if (deliver)
                prev_pending <= 1'b1;
            else if (lock_end)
                prev_pending <= 1'b0;
        end
    end

    // Previous word
    wire             previous_clk;
    reg [143:0]      prev_symbols;
    reg [15:0]       prev_errors;
    reg [15:0]       prev_bs_symbols;
    reg [HITS*4-1:0] prev_hits;
    reg [15:0]       prev_stamp;
    reg [3:0]        prev_bs;

    dptrg_clock_gate u_previous_gate (
        .clk(clk),
        .enable(deliver),
        .test_enable(test_enable),
        .gated_clk(previous_clk)
    );

    always @(posedge previous_clk or negedge rst_n) begin : previous_word
        integer lane;
        integer slot;

        if (!rst_n) begin
            prev_symbols <= 144'd0;
            prev_errors <= 16'd0;
            prev_bs_symbols <= 16'd0;
            prev_hits <= {HITS*4{1'b0}};
            prev_stamp <= 16'd0;
            prev_bs <= 4'd0;
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    prev_symbols[36*lane + 9*slot +: 9] <= symbols_q[44*lane + 11*slot +: 9];
                    prev_errors[4*lane + slot] <= symbols_q[44*lane + 11*slot + 9];
                end
            end
            prev_bs_symbols <= bs_symbol_q;
            prev_hits <= hits_q;
            prev_stamp <= word_stamp_q[15:0];
            prev_bs <= bs_marker_q;
        end
    end

    // Rotation over the previous and current word
    reg [2:0]           source;
    reg [8:0]           symbol;
    reg                 bs_symbol;
    reg                 code_error;
    reg [3:0]           error_group;
    reg [3:0]           hit_group;
    reg [143:0]         rotated_symbols;
    reg [HITS*4-1:0]    rotated_hits;
    reg [15:0]          bs_seen;
    reg [15:0]          bs_agreed;

    always @* begin : rotate_lanes
        integer lane;
        integer slot;
        integer comparator;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                source = {1'b0, rotation[2*lane +: 2]} + slot[2:0];
                error_group = prev_errors[4*lane +: 4];
                if (source[2]) begin
                    symbol = symbols_q[44*lane + 11*source[1:0] +: 9];
                    bs_symbol = bs_symbol_q[4*lane + source[1:0]];
                    code_error = symbols_q[44*lane + 11*source[1:0] + 9];
                end else begin
                    symbol = prev_symbols[36*lane + 9*source[1:0] +: 9];
                    bs_symbol = prev_bs_symbols[4*lane + source[1:0]];
                    code_error = error_group[source[1:0]];
                end
                rotated_symbols[9*(4*slot + lane) +: 9] = symbol;
                bs_seen[4*slot + lane] = bs_symbol;
                bs_agreed[4*slot + lane] = bs_symbol | code_error;
                for (comparator = 0; comparator < COMPARATORS; comparator = comparator + 1) begin
                    if (source[2])
                        hit_group = hits_q[HITS*lane + 4*comparator +: 4];
                    else
                        hit_group = prev_hits[HITS*lane + 4*comparator +: 4];
                    rotated_hits[HITS*slot + COMPARATORS*lane + comparator] = hit_group[source[1:0]];
                end
            end
        end
    end

    // Slot mismatch
    // A lane with a code error at that symbol time agrees, so that one bit error on a BS
    // does not block every lane until the next SR.
    reg [3:0] slot_mismatch;

    always @* begin : check_slots
        integer slot;

        for (slot = 0; slot < 4; slot = slot + 1)
            slot_mismatch[slot] = (|bs_seen[4*slot +: 4]) & ~(&bs_agreed[4*slot +: 4]);
    end

    wire mismatch = forming & (|slot_mismatch);

    // Lanes yet to pass the mismatched blanking start
    // A lane has passed it when either word of the mismatched merged word, or a word read
    // after them, has the BS marker.
    reg  [3:0] bs_formed;
    wire [3:0] bs_read = valid_q & ~discard_q & bs_marker_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bs_formed <= 4'd0;
            skip_pending <= 4'd0;
            mismatch_stamp <= 16'd0;
        end else begin
            bs_formed <= prev_bs | bs_marker_q;

            if (!merge_enable || start || restart || take_lock)
                skip_pending <= 4'd0;
            else if (mismatch_q)
                skip_pending <= ~bs_formed & ~bs_read;
            else
                skip_pending <= skip_pending & ~bs_read & ~hold_checked;

            if (mismatch_q)
                mismatch_stamp <= merged_stamp;
        end
    end

    // Lanes accepted as aligned
    // A lane word counts when its aligned marker is set and the lane was not blocked before
    // it, so the word with the SR marker that ends a block does not count yet. A merged word
    // takes each symbol's acceptance from the lane word that the symbol came from.
    reg  [3:0]  marker_state;
    reg  [3:0]  blocked;
    reg  [3:0]  prev_accepted;
    reg  [15:0] symbol_accepted;
    wire [3:0]  marker_next = (valid_q & aligned_marker_q) | (~valid_q & marker_state);
    wire [3:0]  blocked_next = {4{mismatch}} | (blocked & ~(valid_q & sr_marker_q));
    wire [3:0]  accepted_next = marker_next & ~blocked_next;
    wire [3:0]  word_accepted = aligned_marker_q & ~blocked & ~{4{mismatch}};
    wire [3:0]  fell_next = valid_q & ~aligned_marker_q & marker_state;

    always @(posedge previous_clk or negedge rst_n) begin
        if (!rst_n)
            prev_accepted <= 4'd0;
        else
            prev_accepted <= word_accepted;
    end

    always @* begin : accept_symbols
        integer lane;
        integer slot;
        reg [2:0] position;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                position = {1'b0, rotation[2*lane +: 2]} + slot[2:0];
                if (position[2])
                    symbol_accepted[4*slot + lane] = word_accepted[lane];
                else
                    symbol_accepted[4*slot + lane] = prev_accepted[lane] & ~mismatch;
            end
        end
    end

    // Words or word parts that are not merged count at their lane position. Hits of symbols not
    // accepted are removed here, next to the acceptance, so that only registered hits cross to
    // the sequencer.
    reg [15:0]          merged_position;
    reg [15:0]          current_position;
    reg [15:0]          flushed_position;
    reg [HITS*4-1:0]    hits_next;
    reg [31:0]          errors_next;

    always @* begin : place_unmerged
        integer lane;
        integer slot;
        integer comparator;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                merged_position[4*lane + slot] = forming & symbol_accepted[4*slot + lane];
                current_position[4*lane + slot] = valid_q[lane] & word_accepted[lane] &
                                                  (~deliver | (~prev_pending & (slot[1:0] < rotation[2*lane +: 2])));
                flushed_position[4*lane + slot] = lock_end & prev_pending & prev_accepted[lane] &
                                                  (slot[1:0] >= rotation[2*lane +: 2]);
                errors_next[8*slot + lane] = valid_q[lane] & symbols_q[44*lane + 11*slot + 9];
                errors_next[8*slot + 4 + lane] = valid_q[lane] & symbols_q[44*lane + 11*slot + 10];
                for (comparator = 0; comparator < COMPARATORS; comparator = comparator + 1) begin
                    hits_next[HITS*slot + COMPARATORS*lane + comparator] =
                        (merged_position[4*lane + slot] & rotated_hits[HITS*slot + COMPARATORS*lane + comparator]) |
                        (current_position[4*lane + slot] & hits_q[HITS*lane + 4*comparator + slot]) |
                        (flushed_position[4*lane + slot] & prev_hits[HITS*lane + 4*comparator + slot]);
                end
            end
        end
    end

    // Merged word
    wire merged_clk;

    dptrg_clock_gate u_merged_gate (
        .clk(clk),
        .enable(forming),
        .test_enable(test_enable),
        .gated_clk(merged_clk)
    );

    always @(posedge merged_clk or negedge rst_n) begin
        if (!rst_n) begin
            merged_symbols <= 144'd0;
            merged_accepted <= 16'd0;
            merged_index <= 8'd0;
            merged_stamp <= 16'd0;
            merged_words <= 32'd0;
        end else begin
            merged_symbols <= rotated_symbols;
            merged_accepted <= symbol_accepted;
            merged_index <= merged_words[7:0];
            merged_stamp <= prev_stamp;
            merged_words <= merged_words + 32'd1;
        end
    end

    // Conditions and lane acceptance
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_q <= 1'b0;
            marker_state <= 4'd0;
            blocked <= 4'd0;
            lanes_aligned <= 4'd0;
            merged_valid <= 1'b0;
            merged_first <= 1'b0;
            condition_hits <= {HITS*4{1'b0}};
            condition_errors <= 32'd0;
            aligned_fell <= 4'd0;
        end else begin
            mismatch_q <= mismatch;
            marker_state <= marker_next;
            blocked <= blocked_next;
            lanes_aligned <= accepted_next;
            merged_valid <= forming;
            merged_first <= forming & fresh_lock;
            condition_hits <= hits_next;
            condition_errors <= errors_next;
            aligned_fell <= fell_next;
        end
    end

    // Events
    wire link_event = take_lock | realign_end | timeout_event;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_taken <= 1'b0;
            lock_ended <= 1'b0;
            realign_taken <= 1'b0;
            hunt_expired <= 1'b0;
            link_record_valid <= 1'b0;
        end else begin
            lock_taken <= take_lock;
            lock_ended <= lock_end;
            realign_taken <= realign_end;
            hunt_expired <= timeout_event;
            link_record_valid <= link_event;
        end
    end

    // Link records
    wire link_clk;

    dptrg_clock_gate u_link_gate (
        .clk(clk),
        .enable(link_event),
        .test_enable(test_enable),
        .gated_clk(link_clk)
    );

    always @(posedge link_clk or negedge rst_n) begin
        if (!rst_n) begin
            link_record <= 64'd0;
        end else begin
            if (take_lock)
                link_record <= {RECORD_LINK, EVENT_LOCK, 24'd0, cycles};
            else if (realign_end)
                link_record <= {RECORD_LINK, high_water ? EVENT_HIGH_WATER : EVENT_REALIGN, 24'd0, cycles};
            else
                link_record <= {RECORD_LINK, EVENT_TIMEOUT, 24'd0, cycles};
        end
    end

endmodule
