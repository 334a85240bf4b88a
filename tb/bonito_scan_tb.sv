// ==========================================================================
// bonito_scan_tb.sv
// Scan shift through every chain of the netlist
// ==========================================================================

`timescale 1ns/1ps

module bonito_scan_tb;

    localparam int  CHAINS       = 16;
    localparam real SHIFT_PERIOD = 40.0;
    localparam int  REPORT_LIMIT = 8;

    // ======================================================================
    // Ports, shift mode with every functional input idle
    // ======================================================================

    logic        clk_core    = 1'b0;
    logic        clk_reg     = 1'b0;
    logic        rst_core_n  = 1'b1;
    logic        rst_reg_n   = 1'b1;
    logic [23:0] smp_data    = 24'd0;
    logic        smp_valid   = 1'b0;
    logic        smp_pulse   = 1'b0;
    logic        smp_frame   = 1'b0;
    logic        map_ready   = 1'b1;
    logic        reg_req     = 1'b0;
    logic        reg_write   = 1'b0;
    logic [7:0]  reg_addr    = 8'd0;
    logic [31:0] reg_wdata   = 32'd0;
    logic        scan_en     = 1'b1;
    logic        test_mode   = 1'b1;
    logic [15:0] scan_in     = 16'd0;

    wire  [31:0] map_data;
    wire  [5:0]  map_gate;
    wire  [4:0]  map_bin;
    wire         map_valid;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire  [15:0] scan_out;

    bonito dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .smp_pulse  (smp_pulse),
        .smp_frame  (smp_frame),
        .map_data   (map_data),
        .map_gate   (map_gate),
        .map_bin    (map_bin),
        .map_valid  (map_valid),
        .map_ready  (map_ready),
        .clk_reg    (clk_reg),
        .rst_reg_n  (rst_reg_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ======================================================================
    // Shift clocks, 25 MHz on both pins
    // ======================================================================

    always #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;
    always #(SHIFT_PERIOD / 2.0) clk_reg  = ~clk_reg;

    // ======================================================================
    // Patterns
    // ======================================================================

    int unsigned chain_length [CHAINS];
    int unsigned longest;
    int unsigned stream_length;
    bit          stream [CHAINS][$];
    int unsigned checked [CHAINS];
    int unsigned mismatches [CHAINS];
    int unsigned unknowns [CHAINS];

    // xorshift32, so the pattern is the same in every simulator
    function automatic int unsigned next_random(int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // Each chain gets the same segments, each at least one chain long: all
    // zeros, a walking one, all ones, a walking zero, then random bits.
    task automatic build_stream(int chain, int unsigned seed);
        int unsigned state;
        int unsigned segment;

        segment = longest + 8;
        state = next_random(seed ^ (32'h9e37_79b9 * (chain + 1)));
        if (state == 0) state = 1;
        stream[chain] = {};
        repeat (segment) stream[chain].push_back(1'b0);
        stream[chain].push_back(1'b1);
        repeat (segment) stream[chain].push_back(1'b0);
        repeat (segment) stream[chain].push_back(1'b1);
        stream[chain].push_back(1'b0);
        repeat (segment) stream[chain].push_back(1'b1);
        while (stream[chain].size() < stream_length) begin
            state = next_random(state);
            stream[chain].push_back(state[31]);
        end
    endtask

    // ======================================================================
    // Shift and compare
    // ======================================================================

    // Inputs change and outputs are compared on the falling edge, half a
    // period away from the capture edge of either clock.
    initial begin
        int unsigned seed;
        int unsigned value;
        int          failures;
        string       lengths;

        failures = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) || value == 0) begin
                $display("BENCH FAIL: no length for chain %0d (+chain_length_%0d=N)", chain, chain);
                $fatal(1, "chain lengths missing");
            end
            chain_length[chain] = value;
            if (value > longest) longest = value;
        end

        stream_length = 7 * longest + 96;
        for (int chain = 0; chain < CHAINS; chain++) begin
            build_stream(chain, seed);
            checked[chain] = 0;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
        end

        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][0];

        for (int cycle = 1; cycle <= stream_length; cycle++) begin
            @(negedge clk_core);

            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= chain_length[chain]) begin
                    logic expected;
                    expected = stream[chain][cycle - chain_length[chain]];
                    checked[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        unknowns[chain]++;
                        if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT)
                            $display("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
                    end else if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT)
                            $display("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
                    end
                end
            end

            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = cycle < stream_length ? stream[chain][cycle] : 1'b0;
        end

        // summary
        lengths = "";
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d  length %4d  checked %5d  mismatches %5d  unknown %5d",
                     chain, chain_length[chain], checked[chain], mismatches[chain], unknowns[chain]);
            if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] != stream_length - chain_length[chain] + 1)
                failures++;
            lengths = {lengths, $sformatf(" %0d", chain_length[chain])};
        end

        if (failures != 0) begin
            $display("BENCH FAIL: %0d of %0d chains wrong, lengths%s", failures, CHAINS, lengths);
            $fatal(1, "scan shift failed");
        end
        $display("BENCH PASS: %0d chains shifted %0d bits each, lengths%s", CHAINS, stream_length, lengths);
        $finish;
    end

endmodule
