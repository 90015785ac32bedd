// Multi-stage trigger sequencer over the 128-bit condition vector of each symbol time.
// Stage matches are precomputed in registers for all eight stages and four symbol times,
// the merge conditions a cycle ahead of the parser events. For every stage and symbol time
// at which that stage could be met, the rest of the word is resolved in parallel from the
// matches and the configuration alone. The current stage, its count flags and a pending
// timeout then only pick one of these outcomes at the end of the cycle.
module dptrg_sequencer #(
    parameter COMPARATORS = 8
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        test_enable,

    input  wire                        seq_arm,
    input  wire [2:0]                  seq_last,
    input  wire [1023:0]               stage_mask,
    input  wire [7:0]                  stage_mode,
    input  wire [127:0]                stage_count,
    input  wire [191:0]                stage_timeout,

    input  wire [16*COMPARATORS-1:0]   condition_hits,
    input  wire [31:0]                 condition_errors,
    input  wire [3:0]                  aligned_fell,
    input  wire                        lock_taken,
    input  wire                        lock_ended,
    input  wire                        hunt_expired,
    input  wire                        aux_logged,
    input  wire [7:0]                  word_index,
    input  wire [15:0]                 word_stamp,
    input  wire [43:0]                 parser_events,
    input  wire [31:0]                 cycles,

    output reg                         triggered,
    output wire [2:0]                  seq_stage,
    output wire [127:0]                stage_counted,
    output reg                         fire,
    output reg  [7:0]                  fire_index,
    output reg                         trigger_record_valid,
    output reg  [63:0]                 trigger_record
);

    localparam HITS = 4 * COMPARATORS;
    localparam [127:0] PARSER_FIELD = {69'd0, 11'h7FF, 48'd0};
    localparam [3:0] RECORD_TRIGGER = 4'd1;

    // Merge conditions per symbol time
    reg         aux_q;
    reg [127:0] merge_conditions [0:3];

    always @* begin : assemble_conditions
        integer slot;

        for (slot = 0; slot < 4; slot = slot + 1) begin
            merge_conditions[slot] = 128'd0;
            merge_conditions[slot][HITS-1:0] = condition_hits[HITS*slot +: HITS];
            merge_conditions[slot][71:64] = condition_errors[8*slot +: 8];
        end
        merge_conditions[0][75:72] = aligned_fell;
        merge_conditions[0][76] = lock_taken;
        merge_conditions[0][77] = lock_ended;
        merge_conditions[0][78] = hunt_expired;
        merge_conditions[0][79] = aux_q;
    end

    // Stage matches
    // Each stage reduces mask & (condition ^ mode): in mode 0 any such bit matches, in mode 1
    // any such bit fails. Bits outside the table are 0, so selecting one in mode 1 never matches.
    reg [31:0] merge_part;
    reg [31:0] parser_part;
    reg [7:0]  selected;

    always @* begin : reduce_stages
        integer stage;
        integer slot;

        for (stage = 0; stage < 8; stage = stage + 1) begin
            selected[stage] = |stage_mask[128*stage +: 128];
            for (slot = 0; slot < 4; slot = slot + 1) begin
                merge_part[4*stage + slot] = |(stage_mask[128*stage +: 128] & ~PARSER_FIELD &
                                               (merge_conditions[slot] ^ {128{stage_mode[stage]}}));
                parser_part[4*stage + slot] = |(stage_mask[128*stage + 48 +: 11] &
                                                (parser_events[11*slot +: 11] ^ {11{stage_mode[stage]}}));
            end
        end
    end

    reg [31:0] merge_part_q;
    reg [31:0] merge_part_qq;
    reg [31:0] match_q;
    reg [7:0]  index_q [0:2];
    reg [15:0] stamp_q [0:2];
    reg [31:0] match_next;

    always @* begin : combine_matches
        integer stage;
        integer slot;

        for (stage = 0; stage < 8; stage = stage + 1) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                match_next[4*stage + slot] = selected[stage] &
                    (stage_mode[stage] ^ (merge_part_qq[4*stage + slot] | parser_part[4*stage + slot]));
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin : match_pipeline
        integer slot;

        if (!rst_n) begin
            aux_q <= 1'b0;
            merge_part_q <= 32'd0;
            merge_part_qq <= 32'd0;
            match_q <= 32'd0;
            for (slot = 0; slot < 3; slot = slot + 1) begin
                index_q[slot] <= 8'd0;
                stamp_q[slot] <= 16'd0;
            end
        end else begin
            aux_q <= aux_logged;
            merge_part_q <= merge_part;
            merge_part_qq <= merge_part_q;
            match_q <= match_next;
            index_q[0] <= word_index;
            index_q[1] <= index_q[0];
            index_q[2] <= index_q[1];
            stamp_q[0] <= word_stamp;
            stamp_q[1] <= stamp_q[0];
            stamp_q[2] <= stamp_q[1];
        end
    end

    // Count targets and timeouts of 1
    // A count of 0 counts as 1. target_within[8s+j-1]: stage s is met once j slots are counted.
    // Continuous assignments keep these configuration-only terms defined in simulation from
    // time 0, where an always block would wait for its first input change.
    wire [63:0]  within_live;
    wire [127:0] targets;
    wire [7:0]   timeout_live;
    wire [7:0]   final_live;
    genvar      target_stage;
    genvar      target_amount;

    generate
        for (target_stage = 0; target_stage < 8; target_stage = target_stage + 1) begin : g_targets
            assign targets[16*target_stage +: 16] = (stage_count[16*target_stage +: 16] == 16'd0) ? 16'd1 :
                                                    stage_count[16*target_stage +: 16];
            assign final_live[target_stage] = {29'd0, seq_last} == target_stage;
            for (target_amount = 1; target_amount <= 8; target_amount = target_amount + 1) begin : g_amount
                assign within_live[8*target_stage + target_amount - 1] =
                    (stage_count[16*target_stage + 4 +: 12] == 12'd0) &&
                    (stage_count[16*target_stage +: 4] <= target_amount);
            end
            if (target_stage == 0) begin : g_first
                assign timeout_live[target_stage] = 1'b0;
            end else begin : g_other
                assign timeout_live[target_stage] = stage_timeout[24*target_stage +: 24] == 24'd1;
            end
        end
    endgenerate

    // Configuration terms are registered because the register file sits far from the
    // sequencer and the terms feed the whole resolution. A write to a stage reaches the
    // flags one cycle after it reaches the register file.
    reg [63:0] target_within;
    reg [7:0]  timeout_one;
    reg [7:0]  final_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_within <= 64'hFFFFFFFFFFFFFFFF;
            timeout_one <= 8'd0;
            final_stage <= 8'd1;
        end else begin
            target_within <= within_live;
            timeout_one <= timeout_live;
            final_stage <= final_live;
        end
    end

    // Sequencer state
    // The stage is held one-hot for the resolution and in binary for status and timeouts.
    reg        arm_q;
    reg [2:0]  arm_wait;
    reg        running;
    reg [7:0]  stage_active;
    reg [2:0]  stage_q;
    reg [15:0] count_q;
    reg [3:0]  met_at_q;
    reg        started_q;
    reg [23:0] timer_q;
    reg        expire_q;

    assign seq_stage = stage_q;

    wire expire = running && expire_q;

    // Matches before each symbol time
    // prior[8s+2t +: 2] counts the matches of stage s at symbol times below t.
    reg [63:0] prior;
    reg [23:0] row_total;

    always @* begin : count_rows
        integer   stage;
        integer   slot;
        reg [2:0] total;

        for (stage = 0; stage < 8; stage = stage + 1) begin
            total = 3'd0;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                prior[8*stage + 2*slot +: 2] = total[1:0];
                total = total + {2'd0, match_q[4*stage + slot]};
            end
            row_total[3*stage +: 3] = total;
        end
    end

    // Symbol time at which the first stage is met
    // Flags are thermometer coded, so the first match whose flag is set meets the stage.
    // met_current assumes each stage is the current one, met_restart starts stage 0 afresh.
    reg [31:0] met_current;
    reg [3:0]  met_restart;
    wire [7:0] stage0_within = target_within[7:0];

    always @* begin : find_met
        integer stage;
        integer slot;
        reg     taken;

        for (stage = 0; stage < 8; stage = stage + 1) begin
            taken = 1'b0;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                met_current[4*stage + slot] = ~taken & match_q[4*stage + slot] &
                                              met_at_q[prior[8*stage + 2*slot +: 2]];
                taken = taken | met_current[4*stage + slot];
            end
        end
        taken = 1'b0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            met_restart[slot] = ~taken & match_q[slot] & stage0_within[{1'b0, prior[2*slot +: 2]}];
            taken = taken | met_restart[slot];
        end
    end

    reg [31:0] select_met;

    always @* begin : select_first
        integer stage;

        for (stage = 0; stage < 8; stage = stage + 1) begin
            if (expire)
                select_met[4*stage +: 4] = (stage == 0) ? met_restart : 4'd0;
            else
                select_met[4*stage +: 4] = met_current[4*stage +: 4] & {4{stage_active[stage]}};
        end
    end

    wire stay = ~(|select_met);

    // Symbol time at which a stage entered afresh is met
    // entered_met[16s+4u+v]: stage s, entered with a count of 0 before symbol time u, is
    // met at symbol time v. entered_count[12s+3u +: 3] counts its matches from u to the end.
    reg [127:0] entered_met;
    reg [95:0]  entered_count;

    always @* begin : find_entered
        integer   stage;
        integer   entry;
        integer   slot;
        reg       taken;
        reg [2:0] total;
        reg [7:0] row_within;

        for (stage = 0; stage < 8; stage = stage + 1) begin
            row_within = target_within[8*stage +: 8];
            for (entry = 0; entry < 4; entry = entry + 1) begin
                taken = 1'b0;
                total = 3'd0;
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    entered_met[16*stage + 4*entry + slot] = 1'b0;
                    if (slot >= entry) begin
                        entered_met[16*stage + 4*entry + slot] = ~taken & match_q[4*stage + slot] &
                                                                 row_within[total];
                        taken = taken | entered_met[16*stage + 4*entry + slot];
                        total = total + {2'd0, match_q[4*stage + slot]};
                    end
                end
                entered_count[12*stage + 3*entry +: 3] = total;
            end
        end
    end

    // Outcome after stage s is met at symbol time t
    // Outcomes are built from the last symbol time back: after a stage is met at t the next
    // stage is entered afresh at t+1, and where that one is met its own outcome, already
    // known, gives the rest of the word. None of this depends on the current stage, which
    // only picks one outcome at the end of the cycle. tail_from holds the counts of the
    // stages entered after the met one, the first at bits 2:0.
    reg [255:0] next_from;
    reg [31:0]  fire_from;
    reg [63:0]  slot_from;
    reg [95:0]  advance_from;
    reg [287:0] tail_from;
    reg [95:0]  count_from;
    reg [127:0] flags_from;

    always @* begin : build_outcomes
        integer   stage;
        integer   slot;
        integer   later;
        integer   follow;
        integer   outcome;
        integer   after;
        reg [2:0] entered;
        reg [2:0] counted_entered;
        reg [7:0] follow_within;

        for (slot = 3; slot >= 0; slot = slot - 1) begin
            for (stage = 0; stage < 8; stage = stage + 1) begin
                outcome = 4*stage + slot;
                follow = (stage + 1) % 8;
                follow_within = target_within[8*follow +: 8];
                entered = entered_count[12*follow + 3*((slot + 1) % 4) +: 3];
                after = 0;
                counted_entered = 3'd0;
                next_from[8*outcome +: 8] = 8'd0;
                fire_from[outcome] = 1'b0;
                slot_from[2*outcome +: 2] = 2'd0;
                advance_from[3*outcome +: 3] = 3'd0;
                tail_from[9*outcome +: 9] = 9'd0;
                count_from[3*outcome +: 3] = 3'd0;
                flags_from[4*outcome +: 4] = 4'd0;
                if (final_stage[stage]) begin
                    next_from[8*outcome + stage] = 1'b1;
                    fire_from[outcome] = 1'b1;
                    slot_from[2*outcome +: 2] = slot[1:0];
                end else if (slot == 3) begin
                    next_from[8*outcome + follow] = 1'b1;
                    advance_from[3*outcome +: 3] = 3'd1;
                    flags_from[4*outcome +: 4] = follow_within[3:0];
                end else begin
                    // Next stage not met in this word
                    if (~(|entered_met[16*follow + 4*(slot + 1) +: 4])) begin
                        next_from[8*outcome + follow] = 1'b1;
                        advance_from[3*outcome +: 3] = 3'd1;
                        tail_from[9*outcome +: 3] = entered;
                        count_from[3*outcome +: 3] = entered;
                        flags_from[4*outcome +: 4] = follow_within[entered +: 4];
                    end

                    // Next stage met at a later symbol time
                    for (later = slot + 1; later < 4; later = later + 1) begin
                        if (entered_met[16*follow + 4*(slot + 1) + later]) begin
                            after = 4*follow + later;
                            counted_entered = {1'b0, prior[8*follow + 2*later +: 2]} -
                                              {1'b0, prior[8*follow + 2*(slot + 1) +: 2]} + 3'd1;
                            next_from[8*outcome +: 8] = next_from[8*after +: 8];
                            fire_from[outcome] = fire_from[after];
                            slot_from[2*outcome +: 2] = slot_from[2*after +: 2];
                            advance_from[3*outcome +: 3] = advance_from[3*after +: 3] + 3'd1;
                            tail_from[9*outcome +: 9] = {tail_from[9*after +: 6], counted_entered};
                            count_from[3*outcome +: 3] = count_from[3*after +: 3];
                            flags_from[4*outcome +: 4] = flags_from[4*after +: 4];
                        end
                    end
                end
            end
        end
    end

    reg [383:0] counted_from;
    reg [31:0]  moved_from;

    always @* begin : complete_outcomes
        integer outcome;

        for (outcome = 0; outcome < 32; outcome = outcome + 1) begin
            counted_from[12*outcome +: 12] = {tail_from[9*outcome +: 9],
                                              {1'b0, prior[2*outcome +: 2]} + 3'd1};
            moved_from[outcome] = advance_from[3*outcome +: 3] != 3'd0;
        end
    end

    // Count left to the current target
    // remaining_within[k-1]: the current stage is met by its k-th match from now. The target
    // is selected at the start of the cycle, so the late stage change never steers it.
    reg [15:0] target_current;
    reg [16:0] remaining;
    reg [7:0]  remaining_within;

    always @* begin : compare_remaining
        integer amount;
        integer stage;

        target_current = 16'd0;
        for (stage = 0; stage < 8; stage = stage + 1)
            target_current = target_current | (targets[16*stage +: 16] & {16{stage_active[stage]}});
        remaining = {1'b0, target_current} - {1'b0, count_q};
        for (amount = 1; amount <= 8; amount = amount + 1)
            remaining_within[amount - 1] = remaining[16] ||
                                           ((remaining[15:4] == 12'd0) && (remaining[3:0] <= amount[3:0]));
    end

    // A stage that is not met counts all of its matches
    reg [2:0] row_current;

    always @* begin : select_row
        integer stage;

        row_current = 3'd0;
        for (stage = 0; stage < 8; stage = stage + 1)
            row_current = row_current | (row_total[3*stage +: 3] & {3{stage_active[stage]}});
    end

    wire [2:0]  row_count = expire ? row_total[2:0] : row_current;
    wire [15:0] count_origin = expire ? 16'd0 : count_q;
    wire [15:0] count_held = count_origin + {13'd0, row_count};
    reg  [3:0]  flags_held;

    always @* begin : hold_flags
        integer amount;

        for (amount = 1; amount <= 4; amount = amount + 1) begin
            if (expire)
                flags_held[amount - 1] = stage0_within[row_count + amount[2:0] - 3'd1];
            else
                flags_held[amount - 1] = remaining_within[row_count + amount[2:0] - 3'd1];
        end
    end

    // Resolution of the word
    reg [7:0]  stage_after;
    reg        fire_word;
    reg [1:0]  fire_slot;
    reg [2:0]  advance;
    reg [11:0] counted;
    reg [2:0]  count_moved;
    reg [3:0]  flags_moved;
    reg        moved;

    always @* begin : resolve
        integer outcome;

        stage_after = stay ? (expire ? 8'd1 : stage_active) : 8'd0;
        fire_word = 1'b0;
        fire_slot = 2'd0;
        advance = 3'd0;
        counted = stay ? {9'd0, row_count} : 12'd0;
        count_moved = 3'd0;
        flags_moved = 4'd0;
        moved = 1'b0;
        for (outcome = 0; outcome < 32; outcome = outcome + 1) begin
            stage_after = stage_after | (next_from[8*outcome +: 8] & {8{select_met[outcome]}});
            fire_word = fire_word | (fire_from[outcome] & select_met[outcome]);
            fire_slot = fire_slot | (slot_from[2*outcome +: 2] & {2{select_met[outcome]}});
            advance = advance | (advance_from[3*outcome +: 3] & {3{select_met[outcome]}});
            counted = counted | (counted_from[12*outcome +: 12] & {12{select_met[outcome]}});
            count_moved = count_moved | (count_from[3*outcome +: 3] & {3{select_met[outcome]}});
            flags_moved = flags_moved | (flags_from[4*outcome +: 4] & {4{select_met[outcome]}});
            moved = moved | (moved_from[outcome] & select_met[outcome]);
        end
    end

    // Next stage in binary and its timeout of 1
    reg [2:0]  stage_next;
    reg        timeout_next;

    always @* begin : decode_next
        integer stage;

        stage_next = 3'd0;
        timeout_next = 1'b0;
        for (stage = 0; stage < 8; stage = stage + 1) begin
            stage_next = stage_next | (stage[2:0] & {3{stage_after[stage]}});
            timeout_next = timeout_next | (timeout_one[stage] & stage_after[stage]);
        end
    end

    // Stage timeout
    // The timer of a stage that started in the last cycle reads 1 through started_q, so
    // the late stage change only sets a flag and never steers the timer register. The
    // timeout itself is judged a cycle ahead for the stage that stays, against the timeout
    // less one so that the compare does not wait for the increment. For a stage entered in
    // this word only a timeout of 1 can expire in the next cycle.
    wire [23:0] timeout_current = stage_timeout[24*stage_q +: 24];
    wire [23:0] elapsed = started_q ? 24'd1 : timer_q;
    wire [23:0] timer_next = (elapsed == 24'hFFFFFF) ? elapsed : elapsed + 24'd1;
    wire [23:0] timeout_less = timeout_current - 24'd1;
    wire        timeout_reached = started_q ? (timeout_current <= 24'd2) : (timer_q >= timeout_less);
    wire        expire_stay = (stage_q != 3'd0) && (timeout_current != 24'd0) && timeout_reached;

    // Next state
    wire [2:0]  base = expire ? 3'd0 : stage_q;
    wire        fire_now = running && fire_word;
    wire [15:0] count_next = stay ? count_held : {13'd0, count_moved};
    wire [3:0]  met_at_next = stay ? flags_held : flags_moved;

    wire arm_start = seq_arm & ~arm_q;
    wire stepping = running & seq_arm & ~arm_start;

    // When the arm is seen, the match pipeline still holds three cycles of conditions from
    // before the CONTROL write, whose merged words a capture armed by the same write does not
    // keep. Judging starts three cycles later, with the first word formed after the write.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_q <= 1'b0;
            arm_wait <= 3'd0;
            running <= 1'b0;
            triggered <= 1'b0;
            stage_active <= 8'd1;
            stage_q <= 3'd0;
            count_q <= 16'd0;
            met_at_q <= 4'd0;
            started_q <= 1'b0;
            timer_q <= 24'd0;
            expire_q <= 1'b0;
        end else begin
            arm_q <= seq_arm;
            if (arm_start) begin
                arm_wait <= 3'd1;
                triggered <= 1'b0;
                stage_active <= 8'd1;
                stage_q <= 3'd0;
                count_q <= 16'd0;
                started_q <= 1'b0;
                timer_q <= 24'd0;
                expire_q <= 1'b0;
            end else if (!seq_arm) begin
                arm_wait <= 3'd0;
                running <= 1'b0;
            end else if (arm_wait != 3'd0) begin
                arm_wait <= {arm_wait[1:0], 1'b0};
                running <= arm_wait[2];
                met_at_q <= target_within[3:0];
            end else if (running) begin
                if (fire_now) begin
                    running <= 1'b0;
                    triggered <= 1'b1;
                end
                stage_active <= stage_after;
                stage_q <= stage_next;
                count_q <= count_next;
                met_at_q <= met_at_next;
                started_q <= expire | moved;
                timer_q <= timer_next;
                if (expire | moved)
                    expire_q <= timeout_next;
                else
                    expire_q <= expire_stay;
            end
        end
    end

    // Stage counts
    // The counts are status only, so they are written a cycle after the word was resolved.
    wire       count_clk;
    reg        count_update;
    reg [2:0]  count_base;
    reg [2:0]  count_advance;
    reg [11:0] count_counted;
    reg [15:0] count_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count_update <= 1'b0;
        else
            count_update <= stepping;
    end

    dptrg_clock_gate u_count_gate (
        .clk(clk),
        .enable(stepping),
        .test_enable(test_enable),
        .gated_clk(count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_base <= 3'd0;
            count_advance <= 3'd0;
            count_counted <= 12'd0;
            count_start <= 16'd0;
        end else begin
            count_base <= base;
            count_advance <= advance;
            count_counted <= counted;
            count_start <= count_origin;
        end
    end

    genvar stage;

    generate
        for (stage = 0; stage < 8; stage = stage + 1) begin : g_counted
            wire [2:0]  offset = stage[2:0] - count_base;
            wire        written = arm_start | (count_update & (offset <= count_advance));
            wire        counted_clk;
            reg  [15:0] count_value;
            reg  [15:0] counted_q;

            always @* begin
                if (arm_start)
                    count_value = 16'd0;
                else if (offset == 3'd0)
                    count_value = count_start + {13'd0, count_counted[2:0]};
                else if (offset == 3'd4)
                    count_value = 16'd0;
                else
                    count_value = {13'd0, count_counted[3*offset[1:0] +: 3]};
            end

            dptrg_clock_gate u_counted_gate (
                .clk(clk),
                .enable(written),
                .test_enable(test_enable),
                .gated_clk(counted_clk)
            );

            always @(posedge counted_clk or negedge rst_n) begin
                if (!rst_n)
                    counted_q <= 16'd0;
                else
                    counted_q <= count_value;
            end

            assign stage_counted[16*stage +: 16] = counted_q;
        end
    endgenerate

    // Fire and trigger record
    wire record_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fire <= 1'b0;
            trigger_record_valid <= 1'b0;
        end else begin
            fire <= fire_now;
            trigger_record_valid <= fire_now;
        end
    end

    dptrg_clock_gate u_record_gate (
        .clk(clk),
        .enable(fire_now),
        .test_enable(test_enable),
        .gated_clk(record_clk)
    );

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            fire_index <= 8'd0;
            trigger_record <= 64'd0;
        end else begin
            fire_index <= index_q[2];
            trigger_record <= {RECORD_TRIGGER, stage_next, fire_slot, 7'd0, stamp_q[2], cycles};
        end
    end

endmodule
