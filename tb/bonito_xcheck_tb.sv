// ==========================================================================
// bonito_xcheck_tb.sv
// Four-state check of control outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module bonito_xcheck_tb;

    // Gate count of the build, from the same define as the RTL
`ifdef BONITO_GATES
    localparam int BUILD_GATES = `BONITO_GATES;
`else
    localparam int BUILD_GATES = 40;
`endif

    localparam logic [31:0] ID_VALUE = {24'h52_4401, 8'(BUILD_GATES)};

    // ======================================================================
    // Ports
    // ======================================================================

    // Inputs that the interface lets float are unknown while their reset
    // is asserted or while nothing qualifies them. scan_en and test_mode
    // must be a known 0 in functional use, so they are never unknown here.
    logic        clk_core    = 1'b0;
    logic        clk_reg     = 1'b0;
    logic        rst_core_n  = 1'b0;
    logic        rst_reg_n   = 1'b0;
    logic [23:0] smp_data    = 'x;
    logic        smp_valid   = 1'bx;
    logic        smp_pulse   = 1'bx;
    logic        smp_frame   = 1'bx;
    logic        map_ready   = 1'b1;
    logic        reg_req     = 1'bx;
    logic        reg_write   = 1'bx;
    logic [7:0]  reg_addr    = 'x;
    logic [31:0] reg_wdata   = 'x;
    logic        scan_en     = 1'b0;
    logic        test_mode   = 1'b0;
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
    // Clocks
    // ======================================================================

    always #4.1665 clk_core = ~clk_core;

    initial begin
        #3.1;
        forever #10.0 clk_reg = ~clk_reg;
    end

    // ======================================================================
    // Checks
    // ======================================================================

    int  problems = 0;
    bit  armed    = 1'b0;

    function automatic void problem(input string text);
        problems++;
        if (problems <= 20)
            $error("%0.1f ns: %s", $realtime, text);
    endfunction

    function automatic void report(input string what);
        problem({what, " unknown"});
    endfunction

    // Tags count only with map_valid, but a known map_valid is the
    // first requirement.
    always @(posedge clk_core)
        if (armed) begin
            if ($isunknown(map_valid))
                report("map_valid");
            else if (map_valid && $isunknown({map_gate, map_bin}))
                report("map_gate or map_bin");
        end

    always @(posedge clk_reg)
        if (armed) begin
            if ($isunknown(reg_ack))
                report("reg_ack");
            else if (reg_ack && $isunknown(reg_rdata))
                report("reg_rdata under reg_ack");
        end

    // ======================================================================
    // Sequence
    // ======================================================================

    // ID read, driving 1 ns after each clk_reg edge
    task automatic read_id(input string when);
        int waited;
        @(posedge clk_reg);
        #1.0;
        reg_req   = 1'b1;
        reg_write = 1'b0;
        reg_addr  = 8'h00;
        reg_wdata = 32'd0;
        waited    = 0;
        while (reg_ack !== 1'b1 && waited < 200) begin
            @(posedge clk_reg);
            #1.0;
            waited++;
        end
        if (reg_ack !== 1'b1)
            problem({"no reg_ack for the ID read ", when});
        else if (reg_rdata !== ID_VALUE)
            problem($sformatf("ID reads %08h %s, expected %08h", reg_rdata, when, ID_VALUE));
        reg_req   = 1'b0;
        reg_write = 1'bx;
        reg_addr  = 'x;
        reg_wdata = 'x;
        waited    = 0;
        while (reg_ack !== 1'b0 && waited < 200) begin
            @(posedge clk_reg);
            #1.0;
            waited++;
        end
        if (reg_ack !== 1'b0)
            problem({"reg_ack stuck after the ID read ", when});
    endtask

    initial begin : main
        // Both resets from time 0. Outputs are judged from the fourth edge
        // of each clock in reset.
        repeat (4) @(posedge clk_reg);
        armed = 1'b1;
        repeat (6) @(posedge clk_reg);
        #7.0;
        rst_reg_n = 1'b1;
        reg_req   = 1'b0;
        #5.3;
        rst_core_n = 1'b1;
        smp_valid  = 1'b0;

        repeat (400) @(posedge clk_core);
        read_id("after both resets");

        // Register reset alone, with the request and its fields unknown
        @(posedge clk_reg);
        #3.0;
        rst_reg_n = 1'b0;
        reg_req   = 1'bx;
        repeat (8) @(posedge clk_reg);
        #7.0;
        rst_reg_n = 1'b1;
        reg_req   = 1'b0;
        repeat (10) @(posedge clk_reg);
        read_id("after a register reset");

        // Core reset alone, with the sample inputs unknown
        @(posedge clk_core);
        #2.0;
        rst_core_n = 1'b0;
        smp_valid  = 1'bx;
        repeat (24) @(posedge clk_core);
        #3.0;
        rst_core_n = 1'b1;
        smp_valid  = 1'b0;
        repeat (400) @(posedge clk_core);
        read_id("after a core reset");

        repeat (100) @(posedge clk_core);

        if (problems > 0) begin
            $display("XCHECK FAIL: %0d problems", problems);
            $fatal(1, "control outputs not clean after reset");
        end
        $display("XCHECK PASS");
        $finish;
    end

    initial begin : watchdog
        #100_000.0;
        $fatal(1, "xcheck watchdog");
    end

endmodule
