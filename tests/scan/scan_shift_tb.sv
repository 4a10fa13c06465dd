// Shift-mode testbench of the laid-out netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int REPORTED_MISMATCHES = 3;

    logic clk_core = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // Functional inputs are left floating. A register that captures D
    // instead of shifting SI then mostly loads X and fails the comparison.
    mailbox_engine dut (
        .clk_core (clk_core),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    always #5 clk_core = ~clk_core;

    // Chain table from the structural trace
    logic [31:0] chain_table [0:CHAINS-1];
    int length [CHAINS];
    logic parity [CHAINS];
    int longest;

    // Patterns
    // The load is as long as the longest chain, a walking 0011 with a
    // different phase on each chain for its first half and pseudo-random
    // bits after. The flush that follows is pseudo-random and as long again,
    // so every loaded bit is compared.
    logic [31:0] random_state = 32'h1b873593;
    logic [CHAINS-1:0] applied [];

    function automatic logic [CHAINS-1:0] walking(int cycle);
        logic [CHAINS-1:0] bits;
        for (int chain = 0; chain < CHAINS; chain++)
            bits[chain] = ((cycle + chain) % 4) >= 2;
        return bits;
    endfunction

    task automatic step_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
    endtask

    int cycles;
    int max_errors;
    int errors [CHAINS];
    int compared [CHAINS];
    int total_errors;
    int passed;
    int failed;
    logic [CHAINS-1:0] shifted_in;
    logic expected;
    string table_file;

    initial begin
        if (!$value$plusargs("chain_table=%s", table_file)) begin
            $display("scan_shift: no +chain_table given");
            $display("FAIL");
            $finish;
        end
        if (!$value$plusargs("max_errors=%d", max_errors))
            max_errors = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            chain_table[chain] = 'x;
        $readmemh(table_file, chain_table);

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(chain_table[chain]) || chain_table[chain][31:1] == 0) begin
                $display("scan_shift: chain %0d has no length in %s", chain, table_file);
                $display("FAIL");
                $finish;
            end
            length[chain] = chain_table[chain][31:1];
            parity[chain] = chain_table[chain][0];
            errors[chain] = 0;
            compared[chain] = 0;
            if (length[chain] > longest)
                longest = length[chain];
        end

        cycles = 2 * longest;
        applied = new[cycles];
        total_errors = 0;

        // Shift
        // scan_out is sampled and scan_in driven at the falling edge. The
        // bit sampled in cycle k left scan_in in cycle k - length, so the
        // first comparison of a chain comes once it is full.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk_core);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    shifted_in = applied[cycle - length[chain]];
                    expected = shifted_in[chain] ^ parity[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        errors[chain]++;
                        total_errors++;
                        if (errors[chain] <= REPORTED_MISMATCHES)
                            $display("scan_shift: chain %0d cycle %0d scan_out %b expected %b",
                                chain, cycle, scan_out[chain], expected);
                    end
                end
            end
            if (max_errors > 0 && total_errors >= max_errors) begin
                $display("scan_shift: stopped at cycle %0d after %0d mismatches", cycle, total_errors);
                break;
            end

            if (cycle < longest / 2) begin
                applied[cycle] = walking(cycle);
            end else begin
                step_random();
                applied[cycle] = random_state[CHAINS-1:0];
            end
            scan_in = applied[cycle];
        end

        // Results
        // A chain passes only when every bit it shifted in came out again.
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0 && compared[chain] == cycles - length[chain]) begin
                passed++;
                $display("chain %2d  length %4d  %s inversions  %5d bits compared  pass",
                    chain, length[chain], parity[chain] ? "odd " : "even", compared[chain]);
            end else begin
                failed++;
                $display("chain %2d  length %4d  %s inversions  %5d bits compared  %0d mismatches  FAIL",
                    chain, length[chain], parity[chain] ? "odd " : "even", compared[chain], errors[chain]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
