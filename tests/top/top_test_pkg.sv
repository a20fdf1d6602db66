// =============================================================================
// top_test_pkg.sv: shared state of the top-level unit tests
// =============================================================================

package top_test_pkg;

    // Line model controls
    int unsigned consume_gap = 4;
    bit          stall [8];
    bit          held [8];
    bit          busy [8];
    int unsigned done_delay_max = 4;

    // Tones sent by the testbench and not yet delivered, per line
    logic [44:0] tone_expect [8][$];

    // Decision words and report samples that left each line model, with
    // the cycle in which a word was first offered and the cycle in which a
    // word or sample was taken
    logic [28:0] dec_expect [8][$];
    logic [27:0] rpt_expect [8][$];
    int unsigned dec_offered [8][$];
    int unsigned dec_taken [8][$];
    int unsigned rpt_taken [8][$];
    int unsigned core_cycle = 0;

    // Register and table accesses seen by the line models
    int unsigned access_count [8];

    int unsigned errors = 0;

    function automatic void fail(string text);
        errors++;
        $display("ERROR: %s (at %0t)", text, $time);
    endfunction

endpackage
