// Scan shift stimulus and check for every chain of a netlist
`timescale 1ns/1ps

module dptrg_scan_shift #(
    parameter integer CHAINS = 6
) (
    output reg               clk_core,
    output reg               clk_lane,
    output reg  [CHAINS-1:0] scan_in,
    input  wire [CHAINS-1:0] scan_out
);

    // The lane clock runs at another period than the core clock, so that a chain
    // on a different clock from its list entry fails.
    localparam real    CORE_HALF_NS = 25.0;
    localparam real    LANE_HALF_NS = 20.0;
    localparam integer MARGIN = 32;
    localparam integer LIMIT = 600;
    localparam integer STREAM = 4096;

    initial clk_core = 1'b0;
    initial clk_lane = 1'b0;

    always #(CORE_HALF_NS) clk_core = ~clk_core;
    always #(LANE_HALF_NS) clk_lane = ~clk_lane;

    // Chain list
    // Each entry holds the chain's clock in bit 16 (1 for clk_lane) and its
    // length in bits 15:0. A length of 0 marks a port with no chain listed.
    reg [31:0] chains [0:CHAINS-1];
    reg [256*8-1:0] chain_file;
    integer longest;
    integer cycles;
    integer chain;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("SCAN ERROR no chain list given (+chains=FILE)");
            $finish;
        end
        $readmemh(chain_file, chains);
    end

    // Streams
    // Every chain gets zeros, then ones, then its own pseudo-random bits, each
    // phase as long as the longest chain plus a margin, and zeros again to
    // push the random bits out and leave room to find a wrong length.
    reg     stream [0:CHAINS-1][0:STREAM-1];
    reg     observed [0:CHAINS-1][0:STREAM-1];
    reg     [31:0] state;
    integer phase;
    integer step;

    task make_streams;
        begin
            longest = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (chains[chain][15:0] > longest) begin
                    longest = chains[chain][15:0];
                end
            end
            phase = longest + MARGIN;
            cycles = 3 * phase + longest + MARGIN;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                state = 32'h9E3779B9 ^ (chain * 32'h01000193);
                for (step = 0; step < STREAM; step = step + 1) begin
                    state = state ^ (state << 13);
                    state = state ^ (state >> 17);
                    state = state ^ (state << 5);
                    if (step < phase) begin
                        stream[chain][step] = 1'b0;
                    end else if (step < 2 * phase) begin
                        stream[chain][step] = 1'b1;
                    end else if (step < 3 * phase) begin
                        stream[chain][step] = state[31];
                    end else begin
                        stream[chain][step] = 1'b0;
                    end
                end
            end
        end
    endtask

    // Shift of one clock domain
    // Data changes and outputs are sampled at the falling edge, half a period
    // away from the rising edge that shifts.
    task automatic shift_domain(input integer domain);
        integer cycle;
        integer index;
        begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                for (index = 0; index < CHAINS; index = index + 1) begin
                    if (chains[index][16] == domain[0]) begin
                        scan_in[index] = stream[index][cycle];
                    end
                end
                if (domain == 1) begin
                    @(posedge clk_lane);
                    @(negedge clk_lane);
                end else begin
                    @(posedge clk_core);
                    @(negedge clk_core);
                end
                for (index = 0; index < CHAINS; index = index + 1) begin
                    if (chains[index][16] == domain[0]) begin
                        observed[index][cycle + 1] = scan_out[index];
                    end
                end
            end
        end
    endtask

    // Output bits that differ from the input delayed by the given shifts
    function automatic integer mismatches(input integer index, input integer delay);
        integer shifts;
        integer count;
        begin
            count = 0;
            for (shifts = delay; shifts <= cycles; shifts = shifts + 1) begin
                if (observed[index][shifts] !== stream[index][shifts - delay]) begin
                    count = count + 1;
                end
            end
            mismatches = count;
        end
    endfunction

    function automatic integer first_mismatch(input integer index, input integer delay);
        integer shifts;
        integer first;
        begin
            first = 0;
            for (shifts = cycles; shifts >= delay; shifts = shifts - 1) begin
                if (observed[index][shifts] !== stream[index][shifts - delay]) begin
                    first = shifts;
                end
            end
            first_mismatch = first;
        end
    endfunction

    function automatic integer unknowns(input integer index, input integer delay);
        integer shifts;
        integer count;
        begin
            count = 0;
            for (shifts = delay; shifts <= cycles; shifts = shifts + 1) begin
                if (observed[index][shifts] !== 1'b0 && observed[index][shifts] !== 1'b1) begin
                    count = count + 1;
                end
            end
            unknowns = count;
        end
    endfunction

    // Report
    integer length;
    integer errors;
    integer delay;
    integer found;
    integer failures;

    task report;
        begin
            failures = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chains[chain][15:0];
                if (length == 0) begin
                    failures = failures + 1;
                    $display("CHAIN %0d FAIL no chain listed for this port", chain);
                end else begin
                    errors = mismatches(chain, length);
                    if (errors == 0) begin
                        $display("CHAIN %0d PASS", chain);
                    end else begin
                        failures = failures + 1;
                        found = 0;
                        for (delay = 1; delay <= cycles - 3 * phase + 1 && found == 0; delay = delay + 1) begin
                            if (mismatches(chain, delay) == 0) begin
                                found = delay;
                            end
                        end
                        if (found > 0) begin
                            $display("CHAIN %0d FAIL pattern comes back after %0d shifts, expected %0d",
                                     chain, found, length);
                        end else if (unknowns(chain, length) > 0) begin
                            $display("CHAIN %0d FAIL %0d unknown bits among %0d wrong after %0d shifts, first at shift %0d",
                                     chain, unknowns(chain, length), errors, length, first_mismatch(chain, length));
                        end else begin
                            $display("CHAIN %0d FAIL %0d of %0d bits wrong after %0d shifts, first at shift %0d, and no other length fits",
                                     chain, errors, cycles - length + 1, length, first_mismatch(chain, length));
                        end
                    end
                end
            end
        end
    endtask

    // Run
    initial begin
        scan_in = {CHAINS{1'b0}};
        #1;
        make_streams;
        if (longest > LIMIT) begin
            $display("SCAN ERROR a listed chain has %0d flip-flops, more than %0d", longest, LIMIT);
            $finish;
        end
        fork
            shift_domain(0);
            shift_domain(1);
        join
        report;
        $display("SCAN %s %0d chains, %0d failing, %0d shifts a chain", failures == 0 ? "PASS" : "FAIL", CHAINS,
                 failures, cycles);
        $finish;
    end

endmodule
