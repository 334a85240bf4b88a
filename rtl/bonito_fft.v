// ==========================================================================
// bonito_fft.v
// 32-point Doppler FFT, two points a cycle
// ==========================================================================

module bonito_fft (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [4:0]  fft_mask,
    input  wire        word_valid,
    input  wire [63:0] word_data,
    input  wire        reader_busy,
    input  wire        reader_start,
    output wire        slot_zero,
    input  wire        output_full,
    output wire        push_valid,
    output wire [31:0] push_data,
    output wire        busy
);

    // A transform's first word enters on slot 0, and its first pair reaches
    // stages 1 to 4 on slots 4, 15, 22 and 25 and the output on slot 27.
    // Each stage sees the slot modulo its own period.
    localparam [3:0] OUTPUT_OFFSET = 4'd11;

    reg  [3:0]  slot_q;
    reg  [2:0]  history_q;
    reg  [1:0]  output_hyp_q;

    // -----------------------------------------------------------------------
    // Step control
    // -----------------------------------------------------------------------

    // Dummy steps run out the last transforms once the reader has nothing
    // more to send, and always end on a transform boundary.
    wire        flush_wanted = (slot_q != 4'd0) || history_q[0] || history_q[1];
    wire        flush_step   = !reader_busy && !reader_start && flush_wanted && !output_full;
    wire        advance      = word_valid || flush_step;

    assign slot_zero = (slot_q == 4'd0);
    assign busy      = flush_wanted;

    // clock gate
    wire        fft_clk;

    bonito_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (fft_clk)
    );

    // -----------------------------------------------------------------------
    // Stages
    // -----------------------------------------------------------------------

    wire [31:0] upper [0:5];
    wire [31:0] lower [0:5];

    wire [3:0]  stage_step_0 = slot_q;
    wire [3:0]  stage_step_1 = slot_q - 4'd4;
    wire [2:0]  stage_step_2 = slot_q[2:0] - 3'd7;
    wire [1:0]  stage_step_3 = slot_q[1:0] - 2'd2;
    wire        stage_step_4 = ~slot_q[0];

    assign upper[0] = word_data[31:0];
    assign lower[0] = word_data[63:32];

    bonito_fft_stage #(
        .STAGE (0)
    ) u_stage0 (
        .clk       (fft_clk),
        .rst_n     (rst_n),
        .advance   (advance),
        .step      (stage_step_0),
        .scale     (fft_mask[0]),
        .upper_in  (upper[0]),
        .lower_in  (lower[0]),
        .upper_out (upper[1]),
        .lower_out (lower[1])
    );

    bonito_fft_stage #(
        .STAGE (1)
    ) u_stage1 (
        .clk       (fft_clk),
        .rst_n     (rst_n),
        .advance   (advance),
        .step      (stage_step_1),
        .scale     (fft_mask[1]),
        .upper_in  (upper[1]),
        .lower_in  (lower[1]),
        .upper_out (upper[2]),
        .lower_out (lower[2])
    );

    bonito_fft_stage #(
        .STAGE (2)
    ) u_stage2 (
        .clk       (fft_clk),
        .rst_n     (rst_n),
        .advance   (advance),
        .step      (stage_step_2),
        .scale     (fft_mask[2]),
        .upper_in  (upper[2]),
        .lower_in  (lower[2]),
        .upper_out (upper[3]),
        .lower_out (lower[3])
    );

    bonito_fft_stage #(
        .STAGE (3)
    ) u_stage3 (
        .clk       (fft_clk),
        .rst_n     (rst_n),
        .advance   (advance),
        .step      (stage_step_3),
        .scale     (fft_mask[3]),
        .upper_in  (upper[3]),
        .lower_in  (lower[3]),
        .upper_out (upper[4]),
        .lower_out (lower[4])
    );

    bonito_fft_stage #(
        .STAGE (4)
    ) u_stage4 (
        .clk       (fft_clk),
        .rst_n     (rst_n),
        .advance   (advance),
        .step      (stage_step_4),
        .scale     (fft_mask[4]),
        .upper_in  (upper[4]),
        .lower_in  (lower[4]),
        .upper_out (upper[5]),
        .lower_out (lower[5])
    );

    // -----------------------------------------------------------------------
    // Transform validity
    // -----------------------------------------------------------------------

    // history_q takes one bit for each transform on its first step. Output
    // step n belongs to the transform that entered 27 + n steps before, which
    // is one transform back on slots 11 to 15 and 0, and two back otherwise.
    wire [3:0]  output_step  = slot_q - OUTPUT_OFFSET;
    wire        output_valid = (slot_q == 4'd0 || slot_q >= OUTPUT_OFFSET) ? history_q[1] : history_q[2];
    wire        output_last  = (output_step == 4'd15);

    always @(posedge fft_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q        <= 4'd0;
            history_q     <= 3'd0;
            output_hyp_q  <= 2'd0;
        end else if (advance) begin
            slot_q <= slot_q + 4'd1;

            if (slot_q == 4'd0)
                history_q <= {history_q[1:0], word_valid};

            if (output_valid && output_last)
                output_hyp_q <= output_hyp_q + 2'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Kept bins
    // -----------------------------------------------------------------------

    // Stage 4 pair n holds positions 2n and 2n+1, and position p is bin
    // bitrev5(p), so hypothesis h keeps lane h[1] of every pair with n[0] = h[0].
    // Bin 8h + bitrev3(n[3:1]) thus leaves as beat 8h + n[3:1] of its gate.
    wire        kept = (output_step[0] == output_hyp_q[0]);

    assign push_valid = advance && output_valid && kept;
    assign push_data  = output_hyp_q[1] ? lower[5] : upper[5];

endmodule
