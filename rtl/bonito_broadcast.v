// ==========================================================================
// bonito_broadcast.v
// Sample, code and block-control broadcast
// ==========================================================================

module bonito_broadcast #(
    parameter GATES = 40
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // sample pins
    input  wire [23:0]            smp_data,
    input  wire                   smp_valid,
    input  wire                   smp_pulse,
    input  wire                   smp_frame,

    // registered pair to the sequencer
    output wire                   pair_valid,
    output wire                   pair_pulse,
    output wire                   pair_frame,

    // sequencer decision for that pair
    input  wire                   accept,
    input  wire                   block_first,
    input  wire                   block_last,
    input  wire                   prime,

    // next chip pair, bit 0 the later chip
    input  wire [1:0]             code_chips,

    // one bundle per group of eight gates
    output wire [GATES/8*24-1:0]  group_data,
    output wire [GATES/8-1:0]     group_accumulate,
    output wire [GATES/8-1:0]     group_load,
    output wire [GATES/8-1:0]     group_dump,
    output wire [GATES-1:0]       chip_even,
    output wire [GATES-1:0]       chip_odd
);

    localparam GROUPS = GATES / 8;

    // Four samples of -32 with chips of +1 add exactly zero in the
    // correlators' offset-binary sum, so idle groups need no enable.
    localparam [23:0] ZERO_PAIR = 24'h820820;

    // ----------------------------------------------------------------------
    // Pin registers
    // ----------------------------------------------------------------------

    reg [23:0] pin_data_q;
    reg        pin_valid_q;
    reg        pin_pulse_q;
    reg        pin_frame_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_data_q  <= 24'd0;
            pin_valid_q <= 1'b0;
            pin_pulse_q <= 1'b0;
            pin_frame_q <= 1'b0;
        end else begin
            pin_valid_q <= smp_valid;
            pin_pulse_q <= smp_pulse;
            pin_frame_q <= smp_frame;
            if (smp_valid) begin
                pin_data_q <= smp_data;
            end
        end
    end

    assign pair_valid = pin_valid_q;
    assign pair_pulse = pin_pulse_q;
    assign pair_frame = pin_frame_q;

    // ----------------------------------------------------------------------
    // Group stages
    // ----------------------------------------------------------------------

    // stage inputs, group 0 from the sequencer
    wire [GROUPS*24-1:0] stage_data;
    wire [GROUPS-1:0]    stage_accumulate;
    wire [GROUPS-1:0]    stage_load;
    wire [GROUPS-1:0]    stage_last;
    wire [GROUPS-1:0]    stage_shift;
    wire [GROUPS*2-1:0]  stage_chips;

    assign stage_data[23:0]    = pin_data_q;
    assign stage_accumulate[0] = accept;
    assign stage_load[0]       = accept & block_first;
    assign stage_last[0]       = accept & block_last;
    assign stage_shift[0]      = accept | prime;
    assign stage_chips[1:0]    = code_chips;

    genvar k;
    generate
        for (k = 0; k < GROUPS; k = k + 1) begin : group
            reg [23:0] data_q;
            reg        accumulate_q;
            reg        load_q;
            reg        last_q;
            reg        shift_q;
            reg        dump_q;
            reg [1:0]  chips_q;

            // Bit i holds the chip i places behind the newest one. Bit 8
            // duplicates bit 0 of the next group, which sees every pair a
            // cycle later.
            reg [8:0]  line_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    data_q       <= ZERO_PAIR;
                    accumulate_q <= 1'b0;
                    load_q       <= 1'b0;
                    last_q       <= 1'b0;
                    shift_q      <= 1'b0;
                    dump_q       <= 1'b0;
                    chips_q      <= 2'd0;
                    line_q       <= 9'd0;
                end else begin
                    accumulate_q <= stage_accumulate[k];
                    load_q       <= stage_load[k];
                    last_q       <= stage_last[k];
                    shift_q      <= stage_shift[k];
                    dump_q       <= accumulate_q & last_q;
                    data_q       <= stage_accumulate[k] ? stage_data[k*24 +: 24] : ZERO_PAIR;
                    if (stage_shift[k]) begin
                        chips_q <= stage_chips[k*2 +: 2];
                    end
                    if (shift_q) begin
                        line_q <= {line_q[6:0], chips_q[1], chips_q[0]};
                    end
                end
            end

            // next group one cycle later
            if (k < GROUPS - 1) begin : link
                assign stage_data[(k+1)*24 +: 24] = data_q;
                assign stage_accumulate[k+1]      = accumulate_q;
                assign stage_load[k+1]            = load_q;
                assign stage_last[k+1]            = last_q;
                assign stage_shift[k+1]           = shift_q;
                assign stage_chips[(k+1)*2 +: 2]  = line_q[7:6];
            end

            assign group_data[k*24 +: 24] = data_q;
            assign group_accumulate[k]    = accumulate_q;
            assign group_load[k]          = load_q;
            assign group_dump[k]          = dump_q;
            assign chip_odd[k*8 +: 8]     = line_q[7:0] & {8{accumulate_q}};
            assign chip_even[k*8 +: 8]    = line_q[8:1] & {8{accumulate_q}};
        end
    endgenerate

endmodule
