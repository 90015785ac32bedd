// Top register file: control and status, sequencer stages, capture and AUX settings,
// event counters and the cycle counter. A write from the host decoder's request register
// takes effect at the next edge. A read address is decoded into one-hot selects at the
// next edge; the edge after registers the selected stage word and the selected other word
// apart, and the third edge ORs them into read_data.
module dptrg_top_regs (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_enable,

    input  wire          write_enable,
    input  wire [7:0]    write_address,
    input  wire [31:0]   write_data,
    input  wire          read_enable,
    input  wire [7:0]    read_address,
    output reg  [31:0]   read_data,

    output reg  [3:0]    control,
    output reg  [23:0]   hunt_timeout,
    output reg           realign_request,
    output reg  [2:0]    seq_last,
    output wire [1023:0] stage_mask,
    output wire [7:0]    stage_mode,
    output wire [127:0]  stage_count,
    output wire [191:0]  stage_timeout,
    output reg  [7:0]    capture_post,
    output reg  [9:0]    aux_half_bit,
    output reg           bist_start,
    output reg  [31:0]   cycles,

    input  wire          locked,
    input  wire          hunting,
    input  wire [3:0]    lanes_ready,
    input  wire [3:0]    lanes_aligned,
    input  wire          triggered,
    input  wire [2:0]    seq_stage,
    input  wire [127:0]  stage_counted,
    input  wire [31:0]   merged_words,
    input  wire          lock_pulse,
    input  wire          realign_pulse,
    input  wire          timeout_pulse,
    input  wire [10:0]   capture_status,
    input  wire [7:0]    aux_log_address,
    input  wire [15:0]   aux_transactions,
    input  wire          aux_error,
    input  wire [2:0]    record_drops,
    input  wire          bist_busy,
    input  wire          bist_done,
    input  wire          bist_fail
);

    localparam [31:0] ID_VALUE = 32'h44505447;
    localparam [23:0] HUNT_TIMEOUT_RESET = 24'd100000;
    localparam [9:0]  AUX_HALF_BIT_RESET = 10'd70;

    localparam [7:0] ADDRESS_ID = 8'h00;
    localparam [7:0] ADDRESS_CONTROL = 8'h01;
    localparam [7:0] ADDRESS_STATUS = 8'h02;
    localparam [7:0] ADDRESS_HUNT_TIMEOUT = 8'h03;
    localparam [7:0] ADDRESS_MERGED_WORDS = 8'h04;
    localparam [7:0] ADDRESS_LOCKS = 8'h05;
    localparam [7:0] ADDRESS_REALIGNS = 8'h06;
    localparam [7:0] ADDRESS_HUNT_TIMEOUTS = 8'h07;
    localparam [7:0] ADDRESS_RECORD_DROPS = 8'h08;
    localparam [7:0] ADDRESS_CYCLES = 8'h09;
    localparam [7:0] ADDRESS_REALIGN = 8'h0A;
    localparam [7:0] ADDRESS_SEQ_LAST = 8'h10;
    localparam [7:0] ADDRESS_CAPTURE_PRE = 8'h60;
    localparam [7:0] ADDRESS_CAPTURE_POST = 8'h61;
    localparam [7:0] ADDRESS_CAPTURE_STATUS = 8'h62;
    localparam [7:0] ADDRESS_AUX_HALF_BIT = 8'h70;
    localparam [7:0] ADDRESS_AUX_STATUS = 8'h71;
    localparam [7:0] ADDRESS_AUX_ERRORS = 8'h72;
    localparam [7:0] ADDRESS_TOP_BIST = 8'h80;

    reg  [7:0]   capture_pre;
    reg          read_pending;
    reg          read_pending_late;
    reg  [31:0]  read_stage_word;
    reg  [31:0]  read_register_word;
    reg  [16:0]  register_select;
    reg  [7:0]   stage_select;
    reg  [7:0]   part_select;
    reg  [16:0]  register_decode;
    reg  [31:0]  stage_word;
    reg  [31:0]  register_word;

    wire         write_stage;
    wire [2:0]   write_stage_index;
    wire [7:0]   stage_decode;
    wire [6:0]   part_decode;
    wire         read_stage;
    wire [2:0]   read_stage_index;
    wire [255:0] stage_read;
    wire [31:0]  status;
    wire [543:0] register_value;
    wire [4:0]   counter_clear;
    wire [14:0]  counter_increment;
    wire [159:0] counter_value;
    wire         read_clk;
    wire         read_late_clk;

    genvar stage;
    genvar part;
    genvar index;
    integer select;

    // Stage register decode
    // Stage s occupies 20h + 8s to 27h + 8s, so its index is address bits 5:3 plus 4.
    assign write_stage = (write_address[7:5] == 3'b001) || (write_address[7:5] == 3'b010);
    assign write_stage_index = write_address[5:3] + 3'd4;
    assign stage_decode = (write_enable && write_stage) ? (8'd1 << write_stage_index) : 8'd0;
    assign part_decode = 7'd1 << write_address[2:0];

    // Sequencer stage registers, one clock gate per register word
    generate
        for (stage = 0; stage < 8; stage = stage + 1) begin : gen_stage
            wire        mode_clk;
            wire        count_clk;
            wire        timeout_clk;
            reg         mode;
            reg  [15:0] count;
            reg  [23:0] timeout;

            for (part = 0; part < 4; part = part + 1) begin : gen_mask
                wire       mask_clk;
                reg [31:0] mask;

                dptrg_clock_gate u_mask_gate (
                    .clk(clk),
                    .enable(stage_decode[stage] & part_decode[part]),
                    .test_enable(test_enable),
                    .gated_clk(mask_clk)
                );

                always @(posedge mask_clk or negedge rst_n) begin
                    if (!rst_n)
                        mask <= 32'd0;
                    else
                        mask <= write_data;
                end

                assign stage_mask[128*stage+32*part +: 32] = mask;
            end

            dptrg_clock_gate u_mode_gate (
                .clk(clk),
                .enable(stage_decode[stage] & part_decode[4]),
                .test_enable(test_enable),
                .gated_clk(mode_clk)
            );

            always @(posedge mode_clk or negedge rst_n) begin
                if (!rst_n)
                    mode <= 1'b0;
                else
                    mode <= write_data[0];
            end

            dptrg_clock_gate u_count_gate (
                .clk(clk),
                .enable(stage_decode[stage] & part_decode[5]),
                .test_enable(test_enable),
                .gated_clk(count_clk)
            );

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 16'd0;
                else
                    count <= write_data[15:0];
            end

            dptrg_clock_gate u_timeout_gate (
                .clk(clk),
                .enable(stage_decode[stage] & part_decode[6]),
                .test_enable(test_enable),
                .gated_clk(timeout_clk)
            );

            always @(posedge timeout_clk or negedge rst_n) begin
                if (!rst_n)
                    timeout <= 24'd0;
                else
                    timeout <= write_data[23:0];
            end

            assign stage_mode[stage] = mode;
            assign stage_count[16*stage +: 16] = count;
            assign stage_timeout[24*stage +: 24] = timeout;

            // Stage read word
            assign stage_read[32*stage +: 32] = ({32{part_select[0]}} & stage_mask[128*stage +: 32]) |
                                                ({32{part_select[1]}} & stage_mask[128*stage+32 +: 32]) |
                                                ({32{part_select[2]}} & stage_mask[128*stage+64 +: 32]) |
                                                ({32{part_select[3]}} & stage_mask[128*stage+96 +: 32]) |
                                                ({32{part_select[4]}} & {31'd0, mode}) |
                                                ({32{part_select[5]}} & {16'd0, count}) |
                                                ({32{part_select[6]}} & {8'd0, timeout}) |
                                                ({32{part_select[7]}} & {16'd0, stage_counted[16*stage +: 16]});
        end
    endgenerate

    // Control and settings
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= 4'd0;
            hunt_timeout <= HUNT_TIMEOUT_RESET;
            seq_last <= 3'd0;
            capture_pre <= 8'd0;
            capture_post <= 8'd0;
            aux_half_bit <= AUX_HALF_BIT_RESET;
        end else if (write_enable) begin
            case (write_address)
                ADDRESS_CONTROL: control <= write_data[3:0];
                ADDRESS_HUNT_TIMEOUT: hunt_timeout <= write_data[23:0];
                ADDRESS_SEQ_LAST: seq_last <= write_data[2:0];
                ADDRESS_CAPTURE_PRE: capture_pre <= write_data[7:0];
                ADDRESS_CAPTURE_POST: capture_post <= write_data[7:0];
                ADDRESS_AUX_HALF_BIT: aux_half_bit <= write_data[9:0];
                default: ;
            endcase
        end
    end

    // Write pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            realign_request <= 1'b0;
            bist_start <= 1'b0;
        end else begin
            realign_request <= write_enable && (write_address == ADDRESS_REALIGN);
            bist_start <= write_enable && (write_address == ADDRESS_TOP_BIST) && write_data[0];
        end
    end

    // Cycle counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cycles <= 32'd0;
        else
            cycles <= cycles + 32'd1;
    end

    // Event counters: LOCKS, REALIGNS, HUNT_TIMEOUTS, RECORD_DROPS, AUX_ERRORS
    // They saturate, and a write clears them even when an event comes in the same cycle.
    assign counter_clear[0] = write_enable && (write_address == ADDRESS_LOCKS);
    assign counter_clear[1] = write_enable && (write_address == ADDRESS_REALIGNS);
    assign counter_clear[2] = write_enable && (write_address == ADDRESS_HUNT_TIMEOUTS);
    assign counter_clear[3] = write_enable && (write_address == ADDRESS_RECORD_DROPS);
    assign counter_clear[4] = write_enable && (write_address == ADDRESS_AUX_ERRORS);
    assign counter_increment = {2'd0, aux_error, record_drops, 2'd0, timeout_pulse, 2'd0, realign_pulse, 2'd0, lock_pulse};

    generate
        for (index = 0; index < 5; index = index + 1) begin : gen_counter
            wire        counter_clk;
            wire [2:0]  increment;
            wire [32:0] sum;
            reg  [31:0] value;

            assign increment = counter_increment[3*index +: 3];
            assign sum = {1'b0, value} + {30'd0, increment};

            dptrg_clock_gate u_gate (
                .clk(clk),
                .enable(counter_clear[index] | (increment != 3'd0)),
                .test_enable(test_enable),
                .gated_clk(counter_clk)
            );

            always @(posedge counter_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 32'd0;
                else if (counter_clear[index])
                    value <= 32'd0;
                else if (sum[32])
                    value <= 32'hFFFFFFFF;
                else
                    value <= sum[31:0];
            end

            assign counter_value[32*index +: 32] = value;
        end
    endgenerate

    // Read address decode
    assign read_stage = (read_address[7:5] == 3'b001) || (read_address[7:5] == 3'b010);
    assign read_stage_index = read_address[5:3] + 3'd4;

    always @(*) begin
        case (read_address)
            ADDRESS_ID: register_decode = 17'h00001;
            ADDRESS_CONTROL: register_decode = 17'h00002;
            ADDRESS_STATUS: register_decode = 17'h00004;
            ADDRESS_HUNT_TIMEOUT: register_decode = 17'h00008;
            ADDRESS_MERGED_WORDS: register_decode = 17'h00010;
            ADDRESS_LOCKS: register_decode = 17'h00020;
            ADDRESS_REALIGNS: register_decode = 17'h00040;
            ADDRESS_HUNT_TIMEOUTS: register_decode = 17'h00080;
            ADDRESS_RECORD_DROPS: register_decode = 17'h00100;
            ADDRESS_CYCLES: register_decode = 17'h00200;
            ADDRESS_SEQ_LAST: register_decode = 17'h00400;
            ADDRESS_CAPTURE_PRE: register_decode = 17'h00800;
            ADDRESS_CAPTURE_POST: register_decode = 17'h01000;
            ADDRESS_CAPTURE_STATUS: register_decode = 17'h02000;
            ADDRESS_AUX_HALF_BIT: register_decode = 17'h04000;
            ADDRESS_AUX_STATUS: register_decode = 17'h08000;
            ADDRESS_AUX_ERRORS: register_decode = 17'h10000;
            default: register_decode = 17'h00000;
        endcase
    end

    // Read select registers
    // The wide multiplexer below starts from these one-hot registers rather than
    // from a decoder, because each select fans out to hundreds of gates.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_pending_late <= 1'b0;
            register_select <= 17'd0;
            stage_select <= 8'd0;
            part_select <= 8'd0;
        end else begin
            read_pending <= read_enable;
            read_pending_late <= read_pending;
            if (read_enable) begin
                register_select <= register_decode;
                stage_select <= read_stage ? (8'd1 << read_stage_index) : 8'd0;
                part_select <= 8'd1 << read_address[2:0];
            end
        end
    end

    // Read multiplexer
    assign status = {14'd0, bist_fail, bist_done, bist_busy, seq_stage, capture_status[8], triggered,
                     lanes_aligned, lanes_ready, hunting, locked};
    assign register_value = {counter_value[159:128],
                             {8'd0, aux_transactions, aux_log_address},
                             {22'd0, aux_half_bit},
                             {21'd0, capture_status},
                             {24'd0, capture_post},
                             {24'd0, capture_pre},
                             {29'd0, seq_last},
                             cycles,
                             counter_value[127:0],
                             merged_words,
                             {8'd0, hunt_timeout},
                             status,
                             {28'd0, control},
                             ID_VALUE};

    // The stage registers sit beside the sequencer across the strip, so the stage word and the
    // other registers' word are registered apart and ORed at the next edge.
    always @(*) begin
        register_word = 32'd0;
        for (select = 0; select < 17; select = select + 1)
            register_word = register_word | ({32{register_select[select]}} & register_value[32*select +: 32]);
        stage_word = 32'd0;
        for (select = 0; select < 8; select = select + 1)
            stage_word = stage_word | ({32{stage_select[select]}} & stage_read[32*select +: 32]);
    end

    dptrg_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_pending),
        .test_enable(test_enable),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        read_stage_word <= stage_word;
        read_register_word <= register_word;
    end

    dptrg_clock_gate u_read_late_gate (
        .clk(clk),
        .enable(read_pending_late),
        .test_enable(test_enable),
        .gated_clk(read_late_clk)
    );

    always @(posedge read_late_clk)
        read_data <= read_stage_word | read_register_word;

endmodule
