// ==========================================================================
// bonito_code_store.v
// Code memory and two-chip stream
// ==========================================================================

module bonito_code_store (
    input  wire         clk,
    input  wire         rst_n,

    // loading from the register file
    input  wire         write,
    input  wire [7:0]   write_address,
    input  wire [15:0]  write_data,

    // stream control from the sequencer
    input  wire         active,
    input  wire         load,
    input  wire [11:0]  start_chip,
    input  wire         advance,
    output wire         ready,

    // chips at the pointer, bit 0 the later one
    output wire [1:0]   chips
);

    // ----------------------------------------------------------------------
    // Memory and read capture
    // ----------------------------------------------------------------------

    reg  [7:0]  fetch_address_q;
    reg         pending_q;
    reg         spare_valid_q;
    reg  [15:0] spare_q;
    wire [15:0] read_data;

    wire fetch = active & ~load & ~pending_q & ~spare_valid_q & ~write;

    bonito_sram_256x16 u_mem (
        .clk        (clk),
        .enable     (fetch | write),
        .write      (write),
        .address    (write ? write_address : fetch_address_q),
        .write_data (write_data),
        .write_mask (16'hFFFF),
        .read_data  (read_data)
    );

    // The macro holds its output until the next read, so the capture flop
    // loads every cycle and still holds the fetched word as the spare.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_q <= 16'd0;
        end else begin
            spare_q <= read_data;
        end
    end

    // ----------------------------------------------------------------------
    // Two-word window
    // ----------------------------------------------------------------------

    reg [31:0] window_q;
    reg [3:0]  offset_q;
    reg [1:0]  filled_q;

    wire [4:0] offset_next = {1'b0, offset_q} + 5'd2;
    wire       fill        = spare_valid_q & ~filled_q[1];
    wire       step        = advance & offset_next[4];
    wire       take_spare  = fill | step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_address_q <= 8'd0;
            pending_q       <= 1'b0;
            spare_valid_q   <= 1'b0;
            window_q        <= 32'd0;
            offset_q        <= 4'd0;
            filled_q        <= 2'd0;
        end else if (load) begin
            fetch_address_q <= start_chip[11:4];
            pending_q       <= 1'b0;
            spare_valid_q   <= 1'b0;
            offset_q        <= start_chip[3:0];
            filled_q        <= 2'd0;
        end else begin
            pending_q <= fetch;
            if (fetch) begin
                fetch_address_q <= fetch_address_q + 8'd1;
            end

            if (pending_q) begin
                spare_valid_q <= 1'b1;
            end else if (take_spare) begin
                spare_valid_q <= 1'b0;
            end

            if (take_spare) begin
                window_q <= {spare_q, window_q[31:16]};
            end
            if (fill) begin
                filled_q <= filled_q + 2'd1;
            end
            if (advance) begin
                offset_q <= offset_next[3:0];
            end
        end
    end

    assign ready = filled_q[1] & spare_valid_q;

    // chip pair at the pointer
    wire [4:0] earlier_index = {1'b0, offset_q};
    wire [4:0] later_index   = earlier_index + 5'd1;

    assign chips = {window_q[earlier_index], window_q[later_index]};

endmodule
