// ==========================================================================
// bonito_map_output.v
// Map beat buffer and valid/ready port
// ==========================================================================

module bonito_map_output #(
    parameter GATES = 40
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push_valid,
    input  wire [31:0] push_data,
    output wire [2:0]  count,
    output wire        full,
    output wire        busy,
    output wire        frame_done,
    output wire [31:0] map_data,
    output wire [5:0]  map_gate,
    output wire [4:0]  map_bin,
    output wire        map_valid,
    input  wire        map_ready
);

    localparam [5:0] LAST_GATE = GATES - 1;

    // four buffered beats and the output register
    reg  [31:0]      buffer_q [0:3];
    reg  [1:0]       read_pointer_q;
    reg  [1:0]       write_pointer_q;
    reg  [2:0]       buffered_q;

    reg  [31:0]      beat_q;
    reg              beat_valid_q;
    reg  [4:0]       beat_index_q;
    reg  [5:0]       beat_gate_q;
    reg              frame_done_q;

    wire             taken       = beat_valid_q && map_ready;
    wire             beat_free   = !beat_valid_q || taken;
    wire             from_buffer = beat_free && (buffered_q != 3'd0);
    wire             bypass      = beat_free && (buffered_q == 3'd0) && push_valid;
    wire             store       = push_valid && !bypass;
    wire             last_beat   = (beat_index_q == 5'd31);
    wire             last_gate   = (beat_gate_q == LAST_GATE);

    // -----------------------------------------------------------------------
    // Buffer
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_q[0] <= 32'd0;
            buffer_q[1] <= 32'd0;
            buffer_q[2] <= 32'd0;
            buffer_q[3] <= 32'd0;
        end else if (store) begin
            buffer_q[write_pointer_q] <= push_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer_q  <= 2'd0;
            write_pointer_q <= 2'd0;
            buffered_q      <= 3'd0;
        end else begin
            if (store)
                write_pointer_q <= write_pointer_q + 2'd1;
            if (from_buffer)
                read_pointer_q <= read_pointer_q + 2'd1;
            if (store && !from_buffer)
                buffered_q <= buffered_q + 3'd1;
            else if (from_buffer && !store)
                buffered_q <= buffered_q - 3'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_q       <= 32'd0;
            beat_valid_q <= 1'b0;
        end else if (beat_free) begin
            beat_valid_q <= from_buffer || bypass;
            if (from_buffer)
                beat_q <= buffer_q[read_pointer_q];
            else if (bypass)
                beat_q <= push_data;
        end
    end

    // -----------------------------------------------------------------------
    // Tags
    // -----------------------------------------------------------------------

    // Beats arrive in a fixed order: gates ascending, and beat i of a gate
    // holds bin {i[4:3], i[0], i[1], i[2]}, so the tags are counted here.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_index_q <= 5'd0;
            beat_gate_q  <= 6'd0;
            frame_done_q <= 1'b0;
        end else begin
            frame_done_q <= taken && last_beat && last_gate;
            if (taken) begin
                beat_index_q <= beat_index_q + 5'd1;
                if (last_beat)
                    beat_gate_q <= last_gate ? 6'd0 : beat_gate_q + 6'd1;
            end
        end
    end

    assign count      = buffered_q + {2'd0, beat_valid_q};
    assign full       = (count == 3'd5);
    assign busy       = beat_valid_q || (buffered_q != 3'd0) || frame_done_q;
    assign frame_done = frame_done_q;

    assign map_data   = beat_q;
    assign map_bin    = {beat_index_q[4:3], beat_index_q[0], beat_index_q[1], beat_index_q[2]};
    assign map_gate   = beat_gate_q;
    assign map_valid  = beat_valid_q;

endmodule
