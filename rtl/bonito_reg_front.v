// ==========================================================================
// bonito_reg_front.v
// Register-port capture and request handshake
// ==========================================================================

module bonito_reg_front (
    input  wire         clk,
    input  wire         rst_n,

    // register port
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    // crossing to the core
    output wire         request,
    output wire         held_write,
    output wire [7:0]   held_address,
    output wire [27:0]  held_write_data,
    input  wire         acknowledge,
    input  wire [31:0]  read_data
);

    reg         request_q;
    reg         ack_q;
    reg         write_q;
    reg [7:0]   address_q;
    reg [27:0]  write_data_q;
    reg [31:0]  read_data_q;
    wire        acknowledge_sync;

    bonito_sync u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // A new access starts only once the core has dropped its acknowledge.
    // The reset term keeps the held access unchanged while in reset.
    wire take = rst_n & reg_req & ~request_q & ~ack_q & ~acknowledge_sync;
    wire done = request_q & acknowledge_sync;

    // request and acknowledge levels
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            ack_q     <= 1'b0;
        end else begin
            if (take) begin
                request_q <= 1'b1;
            end else if (done) begin
                request_q <= 1'b0;
            end

            if (done) begin
                ack_q <= 1'b1;
            end else if (!reg_req) begin
                ack_q <= 1'b0;
            end
        end
    end

    // Held across the crossing without reset, so a reset of either side
    // alone never mixes the bits of two accesses.
    always @(posedge clk) begin
        if (take) begin
            write_q      <= reg_write;
            address_q    <= reg_addr;
            write_data_q <= reg_wdata[27:0];
        end
        if (done) begin
            read_data_q <= read_data;
        end
    end

    // no register holds bits 31:28
    wire unused_write_bits = ^reg_wdata[31:28];

    assign reg_ack         = ack_q;
    assign reg_rdata       = read_data_q;
    assign request         = request_q;
    assign held_write      = write_q;
    assign held_address    = address_q;
    assign held_write_data = write_data_q;

endmodule
