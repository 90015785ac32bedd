// Datapath of the top: deskew merge, packet parser and trigger sequencer
module dptrg_core #(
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
    output wire [3:0]                  lane_strobe,
    output wire [3:0]                  lane_hunt,

    input  wire                        merge_enable,
    input  wire [23:0]                 hunt_timeout,
    input  wire                        realign_request,
    input  wire                        seq_arm,
    input  wire [2:0]                  seq_last,
    input  wire [1023:0]               stage_mask,
    input  wire [7:0]                  stage_mode,
    input  wire [127:0]                stage_count,
    input  wire [191:0]                stage_timeout,
    input  wire                        aux_logged,
    input  wire [31:0]                 cycles,

    output wire                        locked,
    output wire                        hunting,
    output wire [3:0]                  lanes_ready,
    output wire [3:0]                  lanes_aligned,
    output wire                        triggered,
    output wire [2:0]                  seq_stage,
    output wire [127:0]                stage_counted,
    output wire [31:0]                 merged_words,
    output wire                        lock_pulse,
    output wire                        realign_pulse,
    output wire                        timeout_pulse,

    output wire                        merged_valid,
    output wire [127:0]                merged_data,
    output wire [7:0]                  merged_index,
    output wire                        fire,
    output wire [7:0]                  fire_index,

    output wire                        trigger_record_valid,
    output wire [63:0]                 trigger_record,
    output wire                        packet_record_valid,
    output wire [63:0]                 packet_record,
    output wire                        link_record_valid,
    output wire [63:0]                 link_record
);

    // Merge
    wire                        merged_first;
    wire [143:0]                merged_symbols;
    wire [15:0]                 merged_accepted;
    wire [15:0]                 merged_stamp;
    wire [16*COMPARATORS-1:0]   condition_hits;
    wire [31:0]                 condition_errors;
    wire [3:0]                  aligned_fell;
    wire                        lock_ended;

    dptrg_merge #(
        .COMPARATORS(COMPARATORS)
    ) u_merge (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .lane_ready(lane_ready),
        .lane_stamp(lane_stamp),
        .lane_bs_slot(lane_bs_slot),
        .lane_level(lane_level),
        .lane_word_valid(lane_word_valid),
        .lane_word_discard(lane_word_discard),
        .lane_word(lane_word),
        .lane_hits(lane_hits),
        .lane_strobe(lane_strobe),
        .lane_hunt(lane_hunt),
        .merge_enable(merge_enable),
        .hunt_timeout(hunt_timeout),
        .realign_request(realign_request),
        .cycles(cycles),
        .locked(locked),
        .hunting(hunting),
        .lanes_ready(lanes_ready),
        .lanes_aligned(lanes_aligned),
        .merged_words(merged_words),
        .merged_valid(merged_valid),
        .merged_first(merged_first),
        .merged_symbols(merged_symbols),
        .merged_accepted(merged_accepted),
        .merged_index(merged_index),
        .merged_stamp(merged_stamp),
        .condition_hits(condition_hits),
        .condition_errors(condition_errors),
        .aligned_fell(aligned_fell),
        .lock_taken(lock_pulse),
        .lock_ended(lock_ended),
        .realign_taken(realign_pulse),
        .hunt_expired(timeout_pulse),
        .link_record_valid(link_record_valid),
        .link_record(link_record)
    );

    // Capture takes the data bytes only
    genvar position;

    generate
        for (position = 0; position < 16; position = position + 1) begin : g_data
            assign merged_data[8*position +: 8] = merged_symbols[9*position +: 8];
        end
    endgenerate

    // Parser
    wire [43:0] parser_events;

    dptrg_parser u_parser (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .merged_valid(merged_valid),
        .merged_first(merged_first),
        .merged_symbols(merged_symbols),
        .merged_accepted(merged_accepted),
        .cycles(cycles[15:0]),
        .events(parser_events),
        .packet_record_valid(packet_record_valid),
        .packet_record(packet_record)
    );

    // Sequencer
    dptrg_sequencer #(
        .COMPARATORS(COMPARATORS)
    ) u_sequencer (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .seq_arm(seq_arm),
        .seq_last(seq_last),
        .stage_mask(stage_mask),
        .stage_mode(stage_mode),
        .stage_count(stage_count),
        .stage_timeout(stage_timeout),
        .condition_hits(condition_hits),
        .condition_errors(condition_errors),
        .aligned_fell(aligned_fell),
        .lock_taken(lock_pulse),
        .lock_ended(lock_ended),
        .hunt_expired(timeout_pulse),
        .aux_logged(aux_logged),
        .word_index(merged_index),
        .word_stamp(merged_stamp),
        .parser_events(parser_events),
        .cycles(cycles),
        .triggered(triggered),
        .seq_stage(seq_stage),
        .stage_counted(stage_counted),
        .fire(fire),
        .fire_index(fire_index),
        .trigger_record_valid(trigger_record_valid),
        .trigger_record(trigger_record)
    );

endmodule
