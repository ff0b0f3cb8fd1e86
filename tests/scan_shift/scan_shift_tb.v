// Random stream through every scan chain of a gate netlist, compared at each scan output.
`timescale 1ns/10ps
module scan_shift_tb;

    `include "scan_chains.vh"

    localparam integer COMPARED = 256;     // bits compared on the longest chain
    localparam integer CYCLES = LONGEST + COMPARED;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    `include "scan_dut.vh"

    // CLOCKS
    // Both clocks run in phase at the shift period.
    always #20 begin
        clk = ~clk;
        pclk = ~pclk;
    end

    // STREAM
    reg [CHAINS-1:0] stream [0:CYCLES-1];
    integer seed = 32'h5ca9;
    integer cycle;
    integer chain;

    initial begin
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                stream[cycle][chain] = $random(seed);
            end
        end
    end

    // SHIFT AND COMPARE
    // The bit driven after edge n must leave the chain after edge n + length.
    integer length;
    integer errors = 0;
    integer sram_errors = 0;
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    reg expected;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared[chain] = 0;
            mismatches[chain] = 0;
        end

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);

            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = LENGTHS[chain*16 +: 16];
                if (cycle >= length) begin
                    expected = stream[cycle - length][chain] ^ INVERTING[chain];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (mismatches[chain] <= 3) begin
                            $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                        end
                    end
                end
            end

            // A macro samples A_MEN at its clock edge, so the settled value in mid-cycle is checked.
            if (sram_enable !== {SRAMS{1'b0}}) begin
                sram_errors = sram_errors + 1;
                if (sram_errors <= 3) begin
                    $display("SRAM ENABLED cycle %0d: A_MEN %b", cycle, sram_enable);
                end
            end

            scan_in = stream[cycle];
        end

        // REPORT
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: length %0d, %0d bits compared, %0d mismatches",
                     chain, LENGTHS[chain*16 +: 16], compared[chain], mismatches[chain]);
            errors = errors + mismatches[chain];
            if (compared[chain] < COMPARED) begin
                errors = errors + 1;
            end
        end
        $display("%0d SRAMs, %0d cycles with A_MEN not low", SRAMS, sram_errors);
        errors = errors + sram_errors;

        if (errors == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
        end else begin
            $display("SCAN SHIFT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
