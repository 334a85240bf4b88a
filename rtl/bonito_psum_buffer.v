// ==========================================================================
// bonito_psum_buffer.v
// Ping-pong partial-sum store and pulse hand-off
// ==========================================================================

module bonito_psum_buffer #(
    parameter GATES = 40
) (
    input  wire         clk,
    input  wire         rst_n,

    // block ends from the sequencer
    input  wire         block_event,
    input  wire [2:0]   block_index,
    input  wire [4:0]   block_pulse,
    input  wire         block_final,
    input  wire         frame_parity,
    input  wire         cancel,

    // hold-register drain
    output wire         drain,
    input  wire [31:0]  drain_data,

    // a committed frame still has partial sums here
    output wire         front_busy,

    // back end
    output wire         pulse_ready,
    output wire         pulse_bank,
    output wire [4:0]   pulse_index,
    output wire         pulse_frame,
    output wire         frame_cancel,
    output wire         cancel_frame,
    input  wire         psum_read,
    input  wire         psum_bank,
    input  wire [8:0]   psum_address,
    output wire [31:0]  psum_data
);

    localparam GROUPS = GATES / 8;
    localparam [5:0] LAST_GATE = GATES - 1;

    // ----------------------------------------------------------------------
    // Block end to drain start
    // ----------------------------------------------------------------------

    // The last group has loaded its hold registers GROUPS + 1 cycles after
    // the sequencer accepts the last pair of a block. The drain starts in
    // the cycle after that.
    reg [GROUPS:0] delay_q;
    reg [2:0]      event_block_q;
    reg [4:0]      event_pulse_q;
    reg            event_parity_q;
    reg            event_final_q;
    reg            event_drop_q;

    // a cancel drops the open frame's block, never a committed one
    wire drop = event_drop_q | (cancel & ~event_final_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_q        <= {(GROUPS+1){1'b0}};
            event_block_q  <= 3'd0;
            event_pulse_q  <= 5'd0;
            event_parity_q <= 1'b0;
            event_final_q  <= 1'b0;
            event_drop_q   <= 1'b0;
        end else begin
            delay_q <= {delay_q[GROUPS-1:0], block_event};
            if (block_event) begin
                event_block_q  <= block_index;
                event_pulse_q  <= block_pulse;
                event_parity_q <= frame_parity;
                event_final_q  <= block_final;
                event_drop_q   <= 1'b0;
            end else begin
                event_drop_q <= drop;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Drain
    // ----------------------------------------------------------------------

    reg       drain_q;
    reg [5:0] drain_gate_q;
    reg       write_bank_q;

    wire drain_end  = drain_q & (drain_gate_q == LAST_GATE);
    wire hand_over  = drain_end & (event_block_q == 3'd7) & ~drop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_q      <= 1'b0;
            drain_gate_q <= 6'd0;
            write_bank_q <= 1'b0;
        end else begin
            if (delay_q[GROUPS]) begin
                drain_q <= 1'b1;
            end else if (drain_end) begin
                drain_q <= 1'b0;
            end

            if (drain_end) begin
                drain_gate_q <= 6'd0;
            end else if (drain_q) begin
                drain_gate_q <= drain_gate_q + 6'd1;
            end

            // banks swap only on a hand-over
            if (hand_over) begin
                write_bank_q <= ~write_bank_q;
            end
        end
    end

    assign drain = drain_q;

    // ----------------------------------------------------------------------
    // Hand-off and cancel
    // ----------------------------------------------------------------------

    reg       pulse_ready_q;
    reg       pulse_bank_q;
    reg [4:0] pulse_index_q;
    reg       pulse_frame_q;
    reg       pulse_final_q;
    reg       handed_q;
    reg       frame_cancel_q;
    reg       cancel_frame_q;
    reg       front_busy_q;

    wire commit = block_event & block_final;

    // The back end hears of a cancel only when it holds a pulse of the open
    // frame. A cancel of a frame that handed nothing over would otherwise
    // match the parity of a committed frame still being collected.
    wire handed_now = handed_q | (pulse_ready_q & ~pulse_final_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_ready_q  <= 1'b0;
            pulse_bank_q   <= 1'b0;
            pulse_index_q  <= 5'd0;
            pulse_frame_q  <= 1'b0;
            pulse_final_q  <= 1'b0;
            handed_q       <= 1'b0;
            frame_cancel_q <= 1'b0;
            cancel_frame_q <= 1'b0;
            front_busy_q   <= 1'b0;
        end else begin
            pulse_ready_q <= hand_over;
            if (hand_over) begin
                pulse_bank_q  <= write_bank_q;
                pulse_index_q <= event_pulse_q;
                pulse_frame_q <= event_parity_q;
                pulse_final_q <= event_final_q;
            end

            if (cancel | commit) begin
                handed_q <= 1'b0;
            end else if (pulse_ready_q & ~pulse_final_q) begin
                handed_q <= 1'b1;
            end

            frame_cancel_q <= cancel & handed_now;
            if (cancel) begin
                cancel_frame_q <= frame_parity;
            end

            if (commit) begin
                front_busy_q <= 1'b1;
            end else if (pulse_ready_q & pulse_final_q) begin
                front_busy_q <= 1'b0;
            end
        end
    end

    assign pulse_ready  = pulse_ready_q;
    assign pulse_bank   = pulse_bank_q;
    assign pulse_index  = pulse_index_q;
    assign pulse_frame  = pulse_frame_q;
    assign frame_cancel = frame_cancel_q;
    assign cancel_frame = cancel_frame_q;
    assign front_busy   = front_busy_q;

    // ----------------------------------------------------------------------
    // Banks
    // ----------------------------------------------------------------------

    wire [8:0] drain_address = {drain_gate_q, event_block_q};

    wire write0 = drain_q & ~write_bank_q;
    wire write1 = drain_q & write_bank_q;
    wire read0  = psum_read & ~psum_bank;
    wire read1  = psum_read & psum_bank;

    wire [31:0] read_data0;
    wire [31:0] read_data1;

    bonito_sram_512x32 u_mem0 (
        .clk        (clk),
        .enable     (write0 | read0),
        .write      (write0),
        .address    (write0 ? drain_address : psum_address),
        .write_data (drain_data),
        .write_mask (32'hFFFF_FFFF),
        .read_data  (read_data0)
    );

    bonito_sram_512x32 u_mem1 (
        .clk        (clk),
        .enable     (write1 | read1),
        .write      (write1),
        .address    (write1 ? drain_address : psum_address),
        .write_data (drain_data),
        .write_mask (32'hFFFF_FFFF),
        .read_data  (read_data1)
    );

    // read capture at the macros, bank select after it
    reg [31:0] capture0_q;
    reg [31:0] capture1_q;
    reg        read_bank_d1_q;
    reg        read_bank_d2_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture0_q     <= 32'd0;
            capture1_q     <= 32'd0;
            read_bank_d1_q <= 1'b0;
            read_bank_d2_q <= 1'b0;
        end else begin
            capture0_q     <= read_data0;
            capture1_q     <= read_data1;
            read_bank_d1_q <= psum_bank;
            read_bank_d2_q <= read_bank_d1_q;
        end
    end

    assign psum_data = read_bank_d2_q ? capture1_q : capture0_q;

endmodule
