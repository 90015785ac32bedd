// Host command decoder and response builder.
// Command words enter an input register under a registered ready. A header is checked,
// then its data words are written one per cycle, or its reads are issued into a pipeline
// in which every source (top registers, lane registers, capture ring, AUX log) answers
// four cycles after its request. Responses wait in a four-word queue whose room is
// reserved at issue, ahead of the output register that host_out_ready loads directly.
module dptrg_host_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire [31:0]  host_in_data,
    input  wire         host_in_valid,
    output reg          host_in_ready,
    output reg  [31:0]  host_out_data,
    output reg          host_out_valid,
    input  wire         host_out_ready,

    output reg  [3:0]   cfg_sel,
    output reg          cfg_write,
    output wire [6:0]   cfg_addr,
    output reg  [31:0]  cfg_wdata,
    input  wire [127:0] cfg_rdata,

    output reg          top_write,
    output wire [7:0]   top_write_address,
    output wire         top_read,
    output wire [7:0]   top_read_address,
    input  wire [31:0]  top_read_data,

    output reg          capture_read,
    output wire [7:0]   capture_read_address,
    output wire [1:0]   capture_read_select,
    input  wire [31:0]  capture_read_data,
    input  wire         capture_busy,
    input  wire         bist_busy,

    output reg          aux_read,
    output wire [7:0]   aux_read_address,
    input  wire [31:0]  aux_read_data
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_CHECK = 2'd1;
    localparam [1:0] STATE_WRITE = 2'd2;
    localparam [1:0] STATE_READ = 2'd3;

    localparam [3:0] OPCODE_WRITE = 4'd1;
    localparam [3:0] OPCODE_READ = 4'd2;
    localparam [3:0] TARGET_TOP = 4'd8;

    localparam [7:0] STATUS_DONE = 8'd0;
    localparam [7:0] STATUS_UNKNOWN = 8'd1;
    localparam [7:0] STATUS_CAPTURE_BUSY = 8'd3;

    localparam [2:0] SOURCE_ZERO = 3'd0;
    localparam [2:0] SOURCE_LANE = 3'd1;
    localparam [2:0] SOURCE_TOP = 3'd2;
    localparam [2:0] SOURCE_CAPTURE = 3'd3;
    localparam [2:0] SOURCE_AUX = 3'd4;

    localparam [15:0] CAPTURE_FIRST = 16'h1000;
    localparam [15:0] CAPTURE_LAST = 16'h13FF;
    localparam [15:0] AUX_FIRST = 16'h2000;
    localparam [15:0] AUX_LAST = 16'h20FF;

    reg  [1:0]   state;
    reg  [31:0]  in_data;
    reg          in_valid;

    reg  [3:0]   command_opcode;
    reg  [3:0]   command_target;
    reg  [7:0]   command_length;
    reg          command_overlap;
    reg          command_aux_overlap;
    reg          zero_data;
    reg  [15:0]  address;
    reg  [8:0]   words_left;
    reg  [7:0]   sequence_number;

    reg  [9:0]   request_address;
    reg          read_valid_0;
    reg          read_valid_1;
    reg          read_valid_2;
    reg          read_valid_3;
    reg  [2:0]   source_0;
    reg  [2:0]   source_1;
    reg  [2:0]   source_2;
    reg  [2:0]   source_3;
    reg  [1:0]   lane_1;
    reg  [3:0]   lane_select;
    reg  [127:0] lane_words;
    reg  [31:0]  read_word;

    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   queued;
    reg  [2:0]   reserved;

    wire         accept;
    wire [16:0]  header_end;
    wire         header_overlap;
    wire         header_aux_overlap;
    wire         command_write;
    wire         command_read;
    wire         target_lane;
    wire         target_top;
    wire         command_known;
    wire [7:0]   check_status;
    wire         header_push;
    wire [31:0]  header_word;
    wire         issue_write;
    wire         issue_read;
    wire         issue;
    wire         top_space;
    wire         capture_space;
    wire         aux_space;
    wire [2:0]   issue_source;
    wire [8:0]   words_after_accept;
    wire         response_idle;
    wire         push;
    wire [31:0]  push_data;
    wire         load;
    wire         pop;
    wire [3:0]   push_decode;
    wire [127:0] queue_flat;

    // Input register
    assign accept = host_in_valid & host_in_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= accept;
    end

    always @(posedge clk) begin
        if (accept)
            in_data <= host_in_data;
    end

    // Header check
    // A read that touches CAPTURE_DATA while capture is armed and not done, or touches
    // CAPTURE_DATA or AUX_LOG while top BIST runs, gets status 3 and zero data. The range
    // tests are made as the header is latched.
    assign header_end = {1'b0, in_data[15:0]} + {9'd0, in_data[23:16]};
    assign header_overlap = (in_data[15:0] <= CAPTURE_LAST) && (header_end >= {1'b0, CAPTURE_FIRST});
    assign header_aux_overlap = (in_data[15:0] <= AUX_LAST) && (header_end >= {1'b0, AUX_FIRST});

    assign command_write = command_opcode == OPCODE_WRITE;
    assign command_read = command_opcode == OPCODE_READ;
    assign target_lane = command_target[3:2] == 2'b00;
    assign target_top = command_target == TARGET_TOP;
    assign command_known = (command_write | command_read) & (target_lane | target_top);
    assign check_status = !command_known ? STATUS_UNKNOWN :
                          (command_read && target_top && command_overlap && (capture_busy || bist_busy)) ? STATUS_CAPTURE_BUSY :
                          (command_read && target_top && command_aux_overlap && bist_busy) ? STATUS_CAPTURE_BUSY :
                          STATUS_DONE;

    // Response headers: at the check for reads and unknown commands, after the last word for writes
    assign header_push = (state == STATE_CHECK && !(command_known && command_write)) ||
                         (state == STATE_WRITE && in_valid && words_left == 9'd0);
    assign header_word = {command_opcode, command_target, command_length,
                          (state == STATE_CHECK) ? check_status : STATUS_DONE, sequence_number};

    // Word issue
    assign issue_write = (state == STATE_WRITE) & in_valid;
    assign issue_read = (state == STATE_READ) && (words_left != 9'd0) && (reserved < 3'd4);
    assign issue = issue_write | issue_read;
    assign top_space = address[15:8] == 8'h00;
    assign capture_space = address[15:10] == CAPTURE_FIRST[15:10];
    assign aux_space = address[15:8] == 8'h20;
    assign issue_source = target_lane ? SOURCE_LANE :
                          zero_data ? SOURCE_ZERO :
                          top_space ? SOURCE_TOP :
                          capture_space ? SOURCE_CAPTURE :
                          aux_space ? SOURCE_AUX :
                          SOURCE_ZERO;

    // Command state
    assign words_after_accept = words_left - {8'd0, accept};
    assign response_idle = (reserved == 3'd0) & ~host_out_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            host_in_ready <= 1'b0;
            command_opcode <= 4'd0;
            command_target <= 4'd0;
            command_length <= 8'd0;
            command_overlap <= 1'b0;
            command_aux_overlap <= 1'b0;
            zero_data <= 1'b0;
            address <= 16'd0;
            words_left <= 9'd0;
            sequence_number <= 8'd0;
        end else begin
            if (header_push)
                sequence_number <= sequence_number + 8'd1;

            case (state)
                STATE_IDLE: begin
                    host_in_ready <= response_idle & ~accept & ~in_valid;
                    if (in_valid) begin
                        state <= STATE_CHECK;
                        command_opcode <= in_data[31:28];
                        command_target <= in_data[27:24];
                        command_length <= in_data[23:16];
                        command_overlap <= header_overlap;
                        command_aux_overlap <= header_aux_overlap;
                        address <= in_data[15:0];
                    end
                end

                STATE_CHECK: begin
                    words_left <= {1'b0, command_length} + 9'd1;
                    zero_data <= check_status == STATUS_CAPTURE_BUSY;
                    if (!command_known) begin
                        state <= STATE_IDLE;
                    end else if (command_write) begin
                        state <= STATE_WRITE;
                        host_in_ready <= 1'b1;
                    end else begin
                        state <= STATE_READ;
                    end
                end

                STATE_WRITE: begin
                    words_left <= words_after_accept;
                    host_in_ready <= words_after_accept != 9'd0;
                    if (issue_write)
                        address <= address + 16'd1;
                    if (header_push)
                        state <= STATE_IDLE;
                end

                default: begin
                    if (issue_read) begin
                        address <= address + 16'd1;
                        words_left <= words_left - 9'd1;
                        if (words_left == 9'd1)
                            state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Request registers
    // These drive the lane register bus directly and start every read of the pipeline.
    assign cfg_addr = request_address[6:0];
    assign top_write_address = request_address[7:0];
    assign capture_read_address = request_address[9:2];
    assign capture_read_select = request_address[1:0];
    assign aux_read_address = request_address[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_sel <= 4'd0;
            cfg_write <= 1'b0;
            top_write <= 1'b0;
            capture_read <= 1'b0;
            aux_read <= 1'b0;
            read_valid_0 <= 1'b0;
            source_0 <= SOURCE_ZERO;
        end else begin
            cfg_sel <= (issue && target_lane) ? (4'd1 << command_target[1:0]) : 4'd0;
            cfg_write <= issue_write;
            top_write <= issue_write && target_top && top_space;
            capture_read <= issue_read && (issue_source == SOURCE_CAPTURE);
            aux_read <= issue_read && (issue_source == SOURCE_AUX);
            read_valid_0 <= issue_read;
            source_0 <= issue_source;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_address <= 10'd0;
            cfg_wdata <= 32'd0;
        end else begin
            if (issue)
                request_address <= address[9:0];
            if (issue_write)
                cfg_wdata <= in_data;
        end
    end

    // Read pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            read_valid_3 <= 1'b0;
            source_1 <= SOURCE_ZERO;
            source_2 <= SOURCE_ZERO;
            source_3 <= SOURCE_ZERO;
        end else begin
            read_valid_1 <= read_valid_0;
            read_valid_2 <= read_valid_1;
            read_valid_3 <= read_valid_2;
            source_1 <= source_0;
            source_2 <= source_1;
            source_3 <= source_2;
        end
    end

    always @(posedge clk)
        lane_1 <= command_target[1:0];

    // The top register file takes its request an edge earlier than the other sources and
    // needs the edge for its registered read-back.
    assign top_read = read_valid_0 && (source_0 == SOURCE_TOP);
    assign top_read_address = request_address[7:0];

    // Lane read data, two edges after the lane took the request
    // The partitions lie up to 3 mm apart, so each lane's word is selected into a register
    // of its own by a select flop of its own, and the four are ORed in the next cycle.
    always @(posedge clk or negedge rst_n) begin : select_lane
        integer lane;

        if (!rst_n) begin
            lane_select <= 4'd0;
            lane_words <= 128'd0;
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                lane_select[lane] <= read_valid_1 && (source_1 == SOURCE_LANE) && (lane_1 == lane);
                lane_words[32*lane +: 32] <= cfg_rdata[32*lane +: 32] & {32{lane_select[lane]}};
            end
        end
    end

    always @(*) begin
        case (source_3)
            SOURCE_LANE: read_word = lane_words[31:0] | lane_words[63:32] | lane_words[95:64] | lane_words[127:96];
            SOURCE_TOP: read_word = top_read_data;
            SOURCE_CAPTURE: read_word = capture_read_data;
            SOURCE_AUX: read_word = aux_read_data;
            default: read_word = 32'd0;
        endcase
    end

    // Response queue
    // Room for every read is reserved when it is issued, so the pipeline never stalls.
    assign push = header_push | read_valid_3;
    assign push_data = header_push ? header_word : read_word;
    assign load = ~host_out_valid | host_out_ready;
    assign pop = load & (queued != 3'd0);
    assign push_decode = push ? (4'd1 << write_pointer) : 4'd0;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : gen_queue
            wire       entry_clk;
            reg [31:0] word;

            dptrg_clock_gate u_gate (
                .clk(clk),
                .enable(push_decode[entry]),
                .test_enable(test_enable),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk)
                word <= push_data;

            assign queue_flat[32*entry +: 32] = word;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            queued <= 3'd0;
            reserved <= 3'd0;
            host_out_valid <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            queued <= queued + {2'd0, push} - {2'd0, pop};
            reserved <= reserved + {2'd0, header_push} + {2'd0, issue_read} - {2'd0, pop};
            if (load)
                host_out_valid <= queued != 3'd0;
        end
    end

    // Output register
    always @(posedge clk) begin
        if (pop)
            host_out_data <= queue_flat[32*read_pointer +: 32];
    end

endmodule
