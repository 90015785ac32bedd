// Packet capture ring of 256 words of 128 bits over two 256x64 macros side by side.
// While armed, every merged word is written at the next ring address. A word reaches the
// macros' data pins three cycles after it was merged, a cycle before the sequencer's fire
// for it could arrive, and its write is decided there. The fire therefore stops the writes
// right after the trigger word and its CAPTURE_POST words, and the trigger word is the last
// word written when it arrives. The host reads the ring back through the same macro port
// while capture is not writing.
module dptrg_capture (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         test_enable,

    input  wire         capture_arm,
    input  wire [7:0]   capture_post,
    input  wire [31:0]  cycles,
    input  wire         bist_hold,

    input  wire         merged_valid,
    input  wire [127:0] merged_data,
    input  wire [7:0]   merged_index,
    input  wire         fire,
    input  wire [7:0]   fire_index,

    input  wire         read_request,
    input  wire [7:0]   read_address,
    input  wire [1:0]   read_select,
    output reg  [31:0]  read_data,

    output wire [10:0]  capture_status,
    output wire         capture_busy,
    output reg          record_valid,
    output reg  [63:0]  record,

    input  wire         bist_enable,
    input  wire         bist_write_enable,
    input  wire         bist_read_enable,
    input  wire [7:0]   bist_address,
    input  wire         bist_write_value,
    input  wire         bist_expected,
    output wire         bist_mismatch
);

    localparam [3:0] RECORD_CAPTURE = 4'd2;
    localparam       WRITE_DELAY = 3;

    reg          arm_previous;
    reg          capture_done;
    reg  [7:0]   write_address;
    reg          started;
    reg          lapped;
    reg          triggered;
    reg  [7:0]   post_left;
    reg  [7:0]   trigger_address;
    reg          wrapped;
    reg  [WRITE_DELAY-1:0] delay_valid;

    reg          macro_read;
    reg  [7:0]   read_address_q;
    reg  [1:0]   select_issue;
    reg  [1:0]   select_access;
    reg  [1:0]   select_data;

    wire         arm_start;
    wire         window;
    wire         writing;
    wire [WRITE_DELAY:0] chain_valid;
    wire [128*WRITE_DELAY+127:0] chain_data;
    wire         fire_event;
    wire [7:0]   last_address;
    wire         stop_at_fire;
    wire         write_now;
    wire         last_write;
    wire         finish;
    wire [7:0]   record_address;
    wire [7:0]   macro_address;
    wire [127:0] macro_write_data;
    wire [63:0]  data_low;
    wire [63:0]  data_high;

    // Arming and write window
    assign arm_start = capture_arm & ~arm_previous;
    assign window = capture_arm & arm_previous & ~capture_done;
    assign writing = window & ~bist_hold;
    assign capture_busy = capture_arm & ~capture_done;
    assign capture_status = {wrapped, capture_arm, capture_done, trigger_address};

    // Write delay
    // A word enters while the window is open and is dropped when it closes, so an arm clears
    // the words formed before it. The last stage is the macros' write data register.
    assign chain_valid[0] = merged_valid;
    assign chain_data[127:0] = merged_data;
    assign chain_valid[WRITE_DELAY:1] = delay_valid;
    assign macro_write_data = chain_data[128*WRITE_DELAY +: 128];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            delay_valid <= {WRITE_DELAY{1'b0}};
        else
            delay_valid <= chain_valid[WRITE_DELAY-1:0] & {WRITE_DELAY{window}};
    end

    genvar step;

    generate
        for (step = 0; step < WRITE_DELAY; step = step + 1) begin : g_delay
            wire         delay_clk;
            reg  [127:0] delay_data;

            dptrg_clock_gate u_delay_gate (
                .clk(clk),
                .enable(chain_valid[step]),
                .test_enable(test_enable),
                .gated_clk(delay_clk)
            );

            always @(posedge delay_clk)
                delay_data <= chain_data[128*step +: 128];

            assign chain_data[128*(step + 1) +: 128] = delay_data;
        end
    endgenerate

    // Trigger word position
    // The trigger word is the last word written. With nothing written since the arm it was
    // formed before the arm, and address 255, the one before 0, names it.
    assign fire_event = fire & writing & ~triggered;
    assign last_address = write_address - 8'd1;
    assign stop_at_fire = fire_event & (capture_post == 8'd0);

    // Ring write and stop
    assign write_now = chain_valid[WRITE_DELAY] & writing & ~stop_at_fire;
    assign last_write = triggered ? (post_left == 8'd1) : (fire_event & (capture_post == 8'd1));
    assign finish = stop_at_fire | (write_now & last_write);
    assign record_address = fire_event ? last_address : trigger_address;

    // Capture state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_previous <= 1'b0;
            capture_done <= 1'b0;
            write_address <= 8'd0;
            started <= 1'b0;
            lapped <= 1'b0;
            triggered <= 1'b0;
            post_left <= 8'd0;
            trigger_address <= 8'd0;
            wrapped <= 1'b0;
        end else begin
            arm_previous <= capture_arm;

            if (arm_start) begin
                capture_done <= 1'b0;
                write_address <= 8'd0;
                started <= 1'b0;
                lapped <= 1'b0;
                triggered <= 1'b0;
                post_left <= 8'd0;
                trigger_address <= 8'd0;
                wrapped <= 1'b0;
            end else begin
                if (write_now) begin
                    write_address <= write_address + 8'd1;
                    started <= 1'b1;
                    if (started && write_address == 8'd0)
                        lapped <= 1'b1;
                end

                if (fire_event) begin
                    triggered <= 1'b1;
                    trigger_address <= last_address;
                    wrapped <= lapped;
                    post_left <= capture_post - {7'd0, write_now};
                end else if (triggered && write_now) begin
                    post_left <= post_left - 8'd1;
                end

                if (finish)
                    capture_done <= 1'b1;
            end
        end
    end

    // Capture record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            record_valid <= 1'b0;
        else
            record_valid <= finish;
    end

    always @(posedge clk) begin
        if (finish)
            record <= {RECORD_CAPTURE, 4'd0, record_address, 16'd0, cycles};
    end

    // Macro requests
    // Writes go to the macros in the cycle they are decided. The host reads only while
    // capture cannot write, so the window alone selects the address.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            macro_read <= 1'b0;
        else
            macro_read <= read_request & ~bist_hold;
    end

    always @(posedge clk) begin
        if (read_request)
            read_address_q <= read_address;
    end

    assign macro_address = window ? write_address : read_address_q;

    // Ring macros, low and high half of each word
    dptrg_sram_1p_256x64 u_capture_lo (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .test_enable(test_enable),
        .write_enable(write_now),
        .read_enable(macro_read),
        .address(macro_address),
        .write_data(macro_write_data[63:0]),
        .bist_enable(bist_enable),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable(bist_read_enable),
        .bist_address(bist_address),
        .bist_write_data({64{bist_write_value}}),
        .read_data(data_low)
    );

    dptrg_sram_1p_256x64 u_capture_hi (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .test_enable(test_enable),
        .write_enable(write_now),
        .read_enable(macro_read),
        .address(macro_address),
        .write_data(macro_write_data[127:64]),
        .bist_enable(bist_enable),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable(bist_read_enable),
        .bist_address(bist_address),
        .bist_write_data({64{bist_write_value}}),
        .read_data(data_high)
    );

    // Read word select, aligned with the read data registers
    always @(posedge clk) begin
        select_issue <= read_select;
        select_access <= select_issue;
        select_data <= select_access;
    end

    always @(*) begin
        case (select_data)
            2'd0: read_data = data_low[31:0];
            2'd1: read_data = data_low[63:32];
            2'd2: read_data = data_high[31:0];
            default: read_data = data_high[63:32];
        endcase
    end

    // BIST read compare against the solid background
    assign bist_mismatch = (|(data_low ^ {64{bist_expected}})) | (|(data_high ^ {64{bist_expected}}));

endmodule
