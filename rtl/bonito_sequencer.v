// ==========================================================================
// bonito_sequencer.v
// Start, priming, frame and pulse counting
// ==========================================================================

module bonito_sequencer #(
    parameter GATES = 40
) (
    input  wire         clk,
    input  wire         rst_n,

    // control
    input  wire         run,
    input  wire [11:0]  range_start,

    // registered pair from the broadcast
    input  wire         pair_valid,
    input  wire         pair_pulse,
    input  wire         pair_frame,

    // decision for that pair
    output wire         accept,
    output wire         block_first,
    output wire         block_last,
    output wire         prime,

    // code stream
    output wire         code_active,
    output wire         code_load,
    output wire [11:0]  code_start,
    input  wire         code_ready,

    // block ends, commit and cancel
    output wire         block_event,
    output wire [2:0]   block_index,
    output wire [4:0]   block_pulse,
    output wire         block_final,
    output wire         frame_parity,
    output wire         cancel,

    // status and flag events
    output wire         stopped,
    output wire         priming,
    output wire         waiting,
    output wire         frame_open,
    output wire [4:0]   pulse,
    output wire         sync_error,
    output wire         prime_error
);

    localparam [2:0] STOPPED = 3'd0;
    localparam [2:0] LOAD    = 3'd1;
    localparam [2:0] PRIME   = 3'd2;
    localparam [2:0] WAIT    = 3'd3;
    localparam [2:0] OPEN    = 3'd4;

    // Enough chip pairs to fill delay-line entries 0 to GATES.
    localparam [5:0] PRIME_PAIRS = GATES / 2 + 1;
    localparam [11:0] GATE_COUNT = GATES;

    reg [2:0]  state_q;
    reg [5:0]  prime_count_q;
    reg [10:0] pair_q;
    reg [4:0]  pulse_q;
    reg        parity_q;

    // ----------------------------------------------------------------------
    // Pair classification
    // ----------------------------------------------------------------------

    wire pulse_start = pair_valid & (pair_pulse | pair_frame);
    wire frame_start = pair_valid & pair_frame;

    // In an open frame pair 0 of pulses 1 to 31 must carry the pulse strobe
    // alone, and every other pair no strobe at all.
    wire first_pair  = (pair_q == 11'd0);
    wire in_step     = first_pair ? (pulse_start & ~pair_frame) : ~pulse_start;

    wire is_stopped  = (state_q == STOPPED);
    wire is_waiting  = (state_q == WAIT);
    wire is_open     = (state_q == OPEN);
    wire is_priming  = run & ((state_q == LOAD) | (state_q == PRIME) | is_stopped);

    wire open_frame  = run & is_waiting & frame_start;
    wire take        = run & is_open & pair_valid & in_step;
    wire abort       = run & is_open & pair_valid & ~in_step;
    wire last_pair   = (pair_q == 11'd2047);
    wire commit      = take & last_pair & (pulse_q == 5'd31);

    assign accept      = open_frame | take;
    assign block_first = open_frame | (pair_q[7:0] == 8'd0);
    assign block_last  = ~open_frame & (pair_q[7:0] == 8'd255);
    assign prime       = run & (state_q == PRIME);

    // ----------------------------------------------------------------------
    // State
    // ----------------------------------------------------------------------

    wire start = run & is_stopped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q       <= STOPPED;
            prime_count_q <= 6'd0;
        end else if (!run) begin
            state_q <= STOPPED;
        end else begin
            case (state_q)
                STOPPED: begin
                    state_q <= LOAD;
                end
                LOAD: begin
                    if (code_ready) begin
                        state_q       <= PRIME;
                        prime_count_q <= PRIME_PAIRS - 6'd1;
                    end
                end
                PRIME: begin
                    prime_count_q <= prime_count_q - 6'd1;
                    if (prime_count_q == 6'd0) begin
                        state_q <= WAIT;
                    end
                end
                WAIT: begin
                    if (open_frame) begin
                        state_q <= OPEN;
                    end
                end
                OPEN: begin
                    if (abort) begin
                        state_q <= LOAD;
                    end else if (commit) begin
                        state_q <= WAIT;
                    end
                end
                default: begin
                    state_q <= STOPPED;
                end
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Pair and pulse counters
    // ----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_q   <= 11'd0;
            pulse_q  <= 5'd0;
            parity_q <= 1'b0;
        end else if (open_frame) begin
            pair_q   <= 11'd1;
            pulse_q  <= 5'd0;
            parity_q <= ~parity_q;
        end else if (take) begin
            pair_q <= pair_q + 11'd1;
            if (last_pair) begin
                pulse_q <= pulse_q + 5'd1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Outputs
    // ----------------------------------------------------------------------

    assign code_active = ~is_stopped;
    assign code_load   = start | abort;
    assign code_start  = 12'd0 - range_start - GATE_COUNT;

    assign block_event  = take & block_last;
    assign block_index  = pair_q[10:8];
    assign block_pulse  = pulse_q;
    assign block_final  = commit;
    assign frame_parity = parity_q;
    assign cancel       = is_open & (abort | ~run);

    assign stopped     = is_stopped;
    assign priming     = is_priming;
    assign waiting     = is_waiting;
    assign frame_open  = is_open;
    assign pulse       = is_open ? pulse_q : 5'd0;
    assign sync_error  = abort;
    assign prime_error = is_priming & frame_start;

endmodule
