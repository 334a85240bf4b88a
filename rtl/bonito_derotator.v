// ==========================================================================
// bonito_derotator.v
// Phasor table and fine-Doppler derotation of block sums
// ==========================================================================

module bonito_derotator #(
    parameter GATES = 40
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        pulse_ready,
    input  wire        pulse_bank,
    input  wire [4:0]  pulse_index,
    input  wire        pulse_frame,
    input  wire        frame_cancel,
    input  wire        cancel_frame,
    output wire        psum_read,
    output wire        psum_bank,
    output wire [8:0]  psum_address,
    input  wire [31:0] psum_data,
    input  wire        phasor_write,
    input  wire [4:0]  phasor_index,
    input  wire [23:0] phasor_data,
    input  wire [4:0]  phasor_read_index,
    output wire [23:0] phasor_read_data,
    input  wire [3:0]  derot_shift,
    input  wire        read_pending,
    input  wire [5:0]  read_gate,
    output wire        write_valid,
    output wire [5:0]  write_gate,
    output wire [1:0]  write_hyp,
    output wire [4:0]  write_pulse,
    output wire [31:0] write_data,
    output wire        commit,
    output wire        overrun,
    output wire        busy
);

    localparam [5:0] LAST_GATE = GATES - 1;

    // -----------------------------------------------------------------------
    // Phasor table
    // -----------------------------------------------------------------------

    wire        table_clk;

    bonito_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (phasor_write),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    reg  [23:0] phasor_q [0:31];

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : entry
            always @(posedge table_clk or negedge rst_n) begin
                if (!rst_n)
                    phasor_q[k] <= {12'h7ff, 12'h000};
                else if (phasor_write && (phasor_index == k))
                    phasor_q[k] <= phasor_data;
            end
        end
    endgenerate

    assign phasor_read_data = phasor_q[phasor_read_index];

    // -----------------------------------------------------------------------
    // Frame and pulse control
    // -----------------------------------------------------------------------

    reg         collecting_q;
    reg         parity_q;
    reg         pass_active_q;
    reg         pass_bank_q;
    reg  [4:0]  pass_pulse_q;
    reg         slot_valid_q;
    reg  [5:0]  gate_q;
    reg  [2:0]  block_q;
    reg  [1:0]  hyp_q;
    reg         commit_q;
    reg         overrun_q;

    wire        cancel_match = frame_cancel && collecting_q && (cancel_frame == parity_q);
    wire        frame_start  = pulse_ready && (pulse_index == 5'd0);
    wire        next_pulse   = pulse_ready && (pulse_index != 5'd0) && collecting_q && !cancel_match
                               && (pulse_frame == parity_q);

    // The pass of the previous pulse still running here means pulse 0 is
    // waiting for the reader, so the frame is dropped.
    wire        drop         = next_pulse && pass_active_q;
    wire        pass_start   = frame_start || (next_pulse && !pass_active_q);
    wire        frame_commit = next_pulse && !pass_active_q && (pulse_index == 5'd31);

    // pulse 0 may overwrite gate g once the reader has finished it
    wire        last_slot    = (hyp_q == 2'd3) && (block_q == 3'd7);
    wire        last_pass    = last_slot && (gate_q == LAST_GATE);
    wire [5:0]  next_gate    = gate_q + 6'd1;
    wire        next_free    = !read_pending || (next_gate < read_gate);
    wire        gate_free    = !read_pending || (gate_q < read_gate);
    wire        pulse_zero   = (pass_pulse_q == 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collecting_q  <= 1'b0;
            parity_q      <= 1'b0;
            pass_active_q <= 1'b0;
            pass_bank_q   <= 1'b0;
            pass_pulse_q  <= 5'd0;
            slot_valid_q  <= 1'b0;
            gate_q        <= 6'd0;
            block_q       <= 3'd0;
            hyp_q         <= 2'd0;
            commit_q      <= 1'b0;
            overrun_q     <= 1'b0;
        end else begin
            commit_q  <= frame_commit;
            overrun_q <= drop;

            if (frame_start) begin
                collecting_q <= 1'b1;
                parity_q     <= pulse_frame;
            end else if (drop || cancel_match || frame_commit) begin
                collecting_q <= 1'b0;
            end

            if (pass_start) begin
                pass_active_q <= 1'b1;
                pass_bank_q   <= pulse_bank;
                pass_pulse_q  <= pulse_index;
                slot_valid_q  <= 1'b0;
                gate_q        <= 6'd0;
                block_q       <= 3'd0;
                hyp_q         <= 2'd0;
            end else if (drop || cancel_match) begin
                pass_active_q <= 1'b0;
                slot_valid_q  <= 1'b0;
            end else if (pass_active_q) begin
                if (!slot_valid_q) begin
                    slot_valid_q <= !pulse_zero || gate_free;
                end else if (last_pass) begin
                    pass_active_q <= 1'b0;
                    slot_valid_q  <= 1'b0;
                end else begin
                    {hyp_q, block_q} <= {hyp_q, block_q} + 5'd1;
                    if (last_slot) begin
                        gate_q       <= next_gate;
                        slot_valid_q <= !pulse_zero || next_free;
                    end
                end
            end
        end
    end

    assign psum_read    = slot_valid_q;
    assign psum_bank    = pass_bank_q;
    assign psum_address = {gate_q, block_q};

    assign commit       = commit_q;
    assign overrun      = overrun_q;

    // -----------------------------------------------------------------------
    // Slot pipeline
    // -----------------------------------------------------------------------

    // Each hypothesis takes the eight block sums of the gate in turn, so a
    // block sum is read once for each hypothesis. psum_data of a slot
    // arrives two cycles after it, the products one cycle later, and the
    // profile sum one cycle after that.
    reg  [5:1]  valid_q;
    reg  [1:0]  hyp_pipe_q   [1:5];
    reg  [5:0]  gate_pipe_q  [1:5];
    reg  [2:0]  block_pipe_q [1:2];
    reg  [4:3]  first_q;
    reg  [5:3]  last_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_q <= 5'd0;
        else
            valid_q <= {valid_q[4:1], slot_valid_q};
    end

    wire        derot_active = slot_valid_q || (valid_q != 5'd0);
    wire        derot_clk;

    bonito_clock_gate u_gate (
        .clk         (clk),
        .enable      (derot_active),
        .test_enable (scan_en),
        .gated_clk   (derot_clk)
    );

    integer stage;

    always @(posedge derot_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 1; stage <= 5; stage = stage + 1) begin
                hyp_pipe_q[stage]  <= 2'd0;
                gate_pipe_q[stage] <= 6'd0;
            end
            block_pipe_q[1] <= 3'd0;
            block_pipe_q[2] <= 3'd0;
            first_q         <= 2'd0;
            last_q          <= 3'd0;
        end else begin
            hyp_pipe_q[1]   <= hyp_q;
            gate_pipe_q[1]  <= gate_q;
            block_pipe_q[1] <= block_q;
            for (stage = 2; stage <= 5; stage = stage + 1) begin
                hyp_pipe_q[stage]  <= hyp_pipe_q[stage-1];
                gate_pipe_q[stage] <= gate_pipe_q[stage-1];
            end
            block_pipe_q[2] <= block_pipe_q[1];
            first_q         <= {first_q[3], block_pipe_q[2] == 3'd0};
            last_q          <= {last_q[4:3], block_pipe_q[2] == 3'd7};
        end
    end

    // -----------------------------------------------------------------------
    // Complex multiply
    // -----------------------------------------------------------------------

    reg  signed [15:0] sum_i_q;
    reg  signed [15:0] sum_q_q;
    reg  signed [11:0] phasor_i_q;
    reg  signed [11:0] phasor_q_q;

    wire [23:0] phasor_value = phasor_q[{hyp_pipe_q[2], block_pipe_q[2]}];

    always @(posedge derot_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i_q    <= 16'sd0;
            sum_q_q    <= 16'sd0;
            phasor_i_q <= 12'sd0;
            phasor_q_q <= 12'sd0;
        end else begin
            sum_i_q    <= psum_data[31:16];
            sum_q_q    <= psum_data[15:0];
            phasor_i_q <= phasor_value[23:12];
            phasor_q_q <= phasor_value[11:0];
        end
    end

    reg  signed [27:0] product_ii_q;
    reg  signed [27:0] product_qq_q;
    reg  signed [27:0] product_iq_q;
    reg  signed [27:0] product_qi_q;

    always @(posedge derot_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ii_q <= 28'sd0;
            product_qq_q <= 28'sd0;
            product_iq_q <= 28'sd0;
            product_qi_q <= 28'sd0;
        end else begin
            product_ii_q <= sum_i_q * phasor_i_q;
            product_qq_q <= sum_q_q * phasor_q_q;
            product_iq_q <= sum_i_q * phasor_q_q;
            product_qi_q <= sum_q_q * phasor_i_q;
        end
    end

    // -----------------------------------------------------------------------
    // Profile accumulator
    // -----------------------------------------------------------------------

    // Block 0 reloads with 2^(7 + shift), the rounding term of
    // rnd(x, 8 + shift), so the profile needs only a shift at the end.
    reg  signed [31:0] profile_i_q;
    reg  signed [31:0] profile_q_q;

    wire signed [31:0] bias    = 32'sd128 <<< derot_shift;
    wire signed [31:0] base_i  = first_q[4] ? bias : profile_i_q;
    wire signed [31:0] base_q  = first_q[4] ? bias : profile_q_q;
    wire signed [31:0] wide_ii = {{4{product_ii_q[27]}}, product_ii_q};
    wire signed [31:0] wide_qq = {{4{product_qq_q[27]}}, product_qq_q};
    wire signed [31:0] wide_iq = {{4{product_iq_q[27]}}, product_iq_q};
    wire signed [31:0] wide_qi = {{4{product_qi_q[27]}}, product_qi_q};

    always @(posedge derot_clk or negedge rst_n) begin
        if (!rst_n) begin
            profile_i_q <= 32'sd0;
            profile_q_q <= 32'sd0;
        end else begin
            profile_i_q <= base_i + wide_ii - wide_qq;
            profile_q_q <= base_q + wide_iq + wide_qi;
        end
    end

    // -----------------------------------------------------------------------
    // Rounding
    // -----------------------------------------------------------------------

    function [15:0] saturate;
        input signed [23:0] value;
        begin
            if (value > 24'sd32767)
                saturate = 16'h7fff;
            else if (value < -24'sd32768)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

    wire signed [23:0] shifted_i = $signed(profile_i_q[31:8]) >>> derot_shift;
    wire signed [23:0] shifted_q = $signed(profile_q_q[31:8]) >>> derot_shift;

    reg  [31:0] rounded_q;
    reg  [5:0]  rounded_gate_q;
    reg  [1:0]  rounded_hyp_q;
    reg         write_valid_q;

    always @(posedge derot_clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_q      <= 32'd0;
            rounded_gate_q <= 6'd0;
            rounded_hyp_q  <= 2'd0;
        end else begin
            rounded_q      <= {saturate(shifted_i), saturate(shifted_q)};
            rounded_gate_q <= gate_pipe_q[5];
            rounded_hyp_q  <= hyp_pipe_q[5];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_valid_q <= 1'b0;
        else
            write_valid_q <= valid_q[5] && last_q[5];
    end

    assign write_valid = write_valid_q;
    assign write_gate  = rounded_gate_q;
    assign write_hyp   = rounded_hyp_q;
    assign write_pulse = pass_pulse_q;
    assign write_data  = rounded_q;

    assign busy = collecting_q || pass_active_q || derot_active || write_valid_q;

endmodule
