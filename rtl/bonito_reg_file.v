// ==========================================================================
// bonito_reg_file.v
// Core register file, flags and configuration
// ==========================================================================

module bonito_reg_file #(
    parameter GATES = 40
) (
    input  wire         clk,
    input  wire         clk_config,
    input  wire         rst_n,

    // crossing from the register front end
    input  wire         request,
    input  wire         held_write,
    input  wire [7:0]   held_address,
    input  wire [27:0]  held_write_data,
    output wire         acknowledge,
    output wire [31:0]  read_data,

    // control and configuration
    output wire         run,
    output wire [11:0]  range_start,
    output wire [3:0]   derot_shift,
    output wire [4:0]   fft_mask,
    output wire         config_enable,

    // code loading
    output wire         code_write,
    output wire [7:0]   code_address,
    output wire [15:0]  code_data,

    // phasor table in the back end
    output wire         phasor_write,
    output wire [4:0]   phasor_index,
    output wire [23:0]  phasor_data,
    output wire [4:0]   phasor_read_index,
    input  wire [23:0]  phasor_read_data,

    // status and events
    input  wire         seq_stopped,
    input  wire         seq_priming,
    input  wire         seq_waiting,
    input  wire         seq_open,
    input  wire [4:0]   seq_pulse,
    input  wire         front_busy,
    input  wire         back_busy,
    input  wire         sync_error,
    input  wire         prime_error,
    input  wire         overrun,
    input  wire         frame_done
);

    localparam [7:0] ADDR_ID          = 8'h00;
    localparam [7:0] ADDR_CTRL        = 8'h01;
    localparam [7:0] ADDR_STATUS      = 8'h02;
    localparam [7:0] ADDR_FLAGS       = 8'h03;
    localparam [7:0] ADDR_RANGE_START = 8'h04;
    localparam [7:0] ADDR_SCALE       = 8'h05;
    localparam [7:0] ADDR_CODE_ADDR   = 8'h06;
    localparam [7:0] ADDR_CODE_DATA   = 8'h07;
    localparam [7:0] ADDR_FRAMES      = 8'h08;

    localparam [7:0] GATE_COUNT = GATES;

    // ----------------------------------------------------------------------
    // Request handshake
    // ----------------------------------------------------------------------

    reg         ack_q;
    reg [31:0]  read_data_q;
    wire        request_sync;

    bonito_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    wire serve = request_sync & ~ack_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else if (serve) begin
            ack_q <= 1'b1;
        end else if (!request_sync) begin
            ack_q <= 1'b0;
        end
    end

    assign acknowledge = ack_q;

    // ----------------------------------------------------------------------
    // Decode
    // ----------------------------------------------------------------------

    reg        run_q;
    reg [11:0] range_start_q;
    reg [3:0]  derot_shift_q;
    reg [4:0]  fft_mask_q;
    reg [7:0]  code_address_q;
    reg [3:0]  flags_q;
    reg [15:0] delivered_q;
    reg [15:0] dropped_q;

    wire write_access = serve & held_write;
    wire is_phasor    = (held_address[7:5] == 3'b001);
    wire is_config    = (held_address == ADDR_RANGE_START) |
                        (held_address == ADDR_SCALE) |
                        (held_address == ADDR_CODE_ADDR) |
                        (held_address == ADDR_CODE_DATA) |
                        is_phasor;

    wire idle = ~run_q & seq_stopped & ~front_busy & ~back_busy;

    wire config_write   = write_access & is_config & idle;
    wire config_refused = write_access & is_config & ~idle;

    wire write_ctrl  = write_access & (held_address == ADDR_CTRL);
    wire write_flags = write_access & (held_address == ADDR_FLAGS);
    wire write_range = config_write & (held_address == ADDR_RANGE_START);
    wire write_scale = config_write & (held_address == ADDR_SCALE);
    wire write_caddr = config_write & (held_address == ADDR_CODE_ADDR);
    wire write_cdata = config_write & (held_address == ADDR_CODE_DATA);

    // ----------------------------------------------------------------------
    // Control, flags and counters
    // ----------------------------------------------------------------------

    wire [3:0] flag_set   = {prime_error, config_refused, sync_error, overrun};
    wire [3:0] flag_clear = write_flags ? held_write_data[3:0] : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q       <= 1'b0;
            flags_q     <= 4'd0;
            delivered_q <= 16'd0;
            dropped_q   <= 16'd0;
        end else begin
            if (write_ctrl) begin
                run_q <= held_write_data[0];
            end
            flags_q <= (flags_q & ~flag_clear) | flag_set;
            if (frame_done) begin
                delivered_q <= delivered_q + 16'd1;
            end
            if (overrun) begin
                dropped_q <= dropped_q + 16'd1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Configuration
    // ----------------------------------------------------------------------

    assign config_enable = write_range | write_scale | write_caddr | write_cdata;

    always @(posedge clk_config or negedge rst_n) begin
        if (!rst_n) begin
            range_start_q  <= 12'd0;
            derot_shift_q  <= 4'd5;
            fft_mask_q     <= 5'h1F;
            code_address_q <= 8'd0;
        end else begin
            if (write_range) begin
                range_start_q <= held_write_data[11:0];
            end
            if (write_scale) begin
                derot_shift_q <= held_write_data[3:0];
                fft_mask_q    <= held_write_data[12:8];
            end
            if (write_caddr) begin
                code_address_q <= held_write_data[7:0];
            end else if (write_cdata) begin
                code_address_q <= code_address_q + 8'd1;
            end
        end
    end

    assign run         = run_q;
    assign range_start = range_start_q;
    assign derot_shift = derot_shift_q;
    assign fft_mask    = fft_mask_q;

    assign code_write   = write_cdata;
    assign code_address = code_address_q;
    assign code_data    = held_write_data[15:0];

    assign phasor_write      = config_write & is_phasor;
    assign phasor_index      = held_address[4:0];
    assign phasor_data       = {held_write_data[27:16], held_write_data[11:0]};
    assign phasor_read_index = held_address[4:0];

    // ----------------------------------------------------------------------
    // Read
    // ----------------------------------------------------------------------

    wire [31:0] status = {19'd0, seq_pulse, 3'd0,
                          front_busy | back_busy, seq_open, seq_waiting,
                          seq_priming, idle};

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (is_phasor) begin
            read_value = {4'd0, phasor_read_data[23:12], 4'd0, phasor_read_data[11:0]};
        end else begin
            case (held_address)
                ADDR_ID:          read_value = {16'h5244, 8'h01, GATE_COUNT};
                ADDR_CTRL:        read_value = {31'd0, run_q};
                ADDR_STATUS:      read_value = status;
                ADDR_FLAGS:       read_value = {28'd0, flags_q};
                ADDR_RANGE_START: read_value = {20'd0, range_start_q};
                ADDR_SCALE:       read_value = {19'd0, fft_mask_q, 4'd0, derot_shift_q};
                ADDR_CODE_ADDR:   read_value = {24'd0, code_address_q};
                ADDR_FRAMES:      read_value = {dropped_q, delivered_q};
                default:          read_value = 32'd0;
            endcase
        end
    end

    // Held across the crossing without reset, loaded only when served.
    always @(posedge clk) begin
        if (serve) begin
            read_data_q <= read_value;
        end
    end

    assign read_data = read_data_q;

endmodule
