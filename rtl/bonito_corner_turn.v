// ==========================================================================
// bonito_corner_turn.v
// Corner-turn banks, writer priority and transform reader
// ==========================================================================

module bonito_corner_turn #(
    parameter GATES = 40
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write_valid,
    input  wire [5:0]  write_gate,
    input  wire [1:0]  write_hyp,
    input  wire [4:0]  write_pulse,
    input  wire [31:0] write_data,
    input  wire        commit,
    output wire        read_pending,
    output wire [5:0]  read_gate,
    input  wire [2:0]  output_count,
    input  wire        slot_zero,
    output wire        reader_busy,
    output wire        reader_start,
    output wire        word_valid,
    output wire [63:0] word_data
);

    localparam BANKS = GATES / 8;

    localparam [5:0] LAST_GATE = GATES - 1;

    // -----------------------------------------------------------------------
    // Frame tracking
    // -----------------------------------------------------------------------

    reg         pending_q;
    reg         active_q;
    reg  [5:0]  ready_gates_q;
    reg  [5:0]  gate_q;
    reg  [1:0]  hyp_q;
    reg  [3:0]  step_q;

    reg         stage1_valid_q;
    reg         stage2_valid_q;
    reg         stage3_valid_q;
    reg  [2:0]  stage1_bank_q;
    reg  [2:0]  stage2_bank_q;
    reg  [2:0]  stage3_bank_q;

    // Every word in flight advances the FFT once, and an advance can push one
    // beat, so a read is issued only while the output buffer has room for all.
    wire [2:0]  in_flight     = {2'd0, stage1_valid_q} + {2'd0, stage2_valid_q} + {2'd0, stage3_valid_q};
    wire [3:0]  committed     = {1'b0, output_count} + {1'b0, in_flight};
    wire        credit        = (committed <= 4'd4);

    wire [2:0]  write_bank    = write_gate[5:3];
    wire [2:0]  read_bank     = gate_q[5:3];
    wire        write_conflict = write_valid && (write_bank == read_bank);

    // gate g is read once pulse 31 of the frame has been written to it
    wire        request       = active_q && (gate_q < ready_gates_q) && credit;
    wire        grant         = request && !write_conflict;

    wire        last_step     = (step_q == 4'd15);
    wire        last_hyp      = (hyp_q == 2'd3);
    wire        last_gate     = (gate_q == LAST_GATE);
    wire        gate_written  = write_valid && (write_pulse == 5'd31) && (write_hyp == 2'd3);

    assign reader_start = pending_q && !active_q && slot_zero && (ready_gates_q != 6'd0);
    assign reader_busy  = active_q || (in_flight != 3'd0);
    assign read_pending = pending_q;
    assign read_gate    = gate_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q     <= 1'b0;
            active_q      <= 1'b0;
            ready_gates_q <= 6'd0;
            gate_q        <= 6'd0;
            hyp_q         <= 2'd0;
            step_q        <= 4'd0;
        end else begin
            if (commit) begin
                pending_q     <= 1'b1;
                ready_gates_q <= 6'd0;
            end else if (gate_written) begin
                ready_gates_q <= ready_gates_q + 6'd1;
            end

            if (reader_start)
                active_q <= 1'b1;

            if (grant) begin
                step_q <= step_q + 4'd1;
                if (last_step) begin
                    hyp_q <= hyp_q + 2'd1;
                    if (last_hyp) begin
                        if (last_gate) begin
                            gate_q    <= 6'd0;
                            active_q  <= 1'b0;
                            pending_q <= 1'b0;
                        end else begin
                            gate_q <= gate_q + 6'd1;
                        end
                    end
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read pipeline
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid_q <= 1'b0;
            stage2_valid_q <= 1'b0;
            stage3_valid_q <= 1'b0;
            stage1_bank_q  <= 3'd0;
            stage2_bank_q  <= 3'd0;
            stage3_bank_q  <= 3'd0;
        end else begin
            stage1_valid_q <= grant;
            stage2_valid_q <= stage1_valid_q;
            stage3_valid_q <= stage2_valid_q;
            stage1_bank_q  <= read_bank;
            stage2_bank_q  <= stage1_bank_q;
            stage3_bank_q  <= stage2_bank_q;
        end
    end

    // clock gate
    wire        capture_clk;

    bonito_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage2_valid_q),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // -----------------------------------------------------------------------
    // Banks
    // -----------------------------------------------------------------------

    // Pulse 2k goes to bits 31:0 and pulse 2k+1 to bits 63:32 of word k.
    // A transform reads words 0, 8, 1, 9 .. 7, 15, which gives the first FFT
    // stage its pairs (p, p + 16) one step apart.
    wire [8:0]  write_address = {write_gate[2:0], write_hyp, write_pulse[4:1]};
    wire [8:0]  read_address  = {gate_q[2:0], hyp_q, step_q[0], step_q[3:1]};

    reg  [31:0] write_data_q;
    reg         write_upper_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data_q  <= 32'd0;
            write_upper_q <= 1'b0;
        end else begin
            write_data_q  <= write_data;
            write_upper_q <= write_pulse[0];
        end
    end

    wire [63:0] memory_write_data = {write_data_q, write_data_q};
    wire [63:0] memory_write_mask = {{32{write_upper_q}}, {32{~write_upper_q}}};

    wire [63:0] capture_data [0:BANKS-1];

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            wire        bank_write = write_valid && (write_bank == b);
            wire        bank_read  = grant && (read_bank == b);

            reg         enable_q;
            reg         write_q;
            reg  [8:0]  address_q;
            reg  [63:0] capture_q;
            wire [63:0] read_data;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable_q  <= 1'b0;
                    write_q   <= 1'b0;
                    address_q <= 9'd0;
                end else begin
                    enable_q  <= bank_write || bank_read;
                    write_q   <= bank_write;
                    address_q <= bank_write ? write_address : read_address;
                end
            end

            bonito_sram_512x64 u_mem (
                .clk        (clk),
                .enable     (enable_q),
                .write      (write_q),
                .address    (address_q),
                .write_data (memory_write_data),
                .write_mask (memory_write_mask),
                .read_data  (read_data)
            );

            // registered read at the macro
            always @(posedge capture_clk or negedge rst_n) begin
                if (!rst_n)
                    capture_q <= 64'd0;
                else
                    capture_q <= read_data;
            end

            assign capture_data[b] = capture_q;
        end
    endgenerate

    // bank mux
    reg  [63:0] selected_word;

    integer n;

    always @(*) begin
        selected_word = 64'd0;
        for (n = 0; n < BANKS; n = n + 1)
            selected_word = selected_word | (capture_data[n] & {64{stage3_bank_q == n[2:0]}});
    end

    assign word_valid = stage3_valid_q;
    assign word_data  = selected_word;

endmodule
