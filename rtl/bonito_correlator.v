// ==========================================================================
// bonito_correlator.v
// One range gate: accumulate and hold
// ==========================================================================

module bonito_correlator (
    input  wire         clk_accumulate,
    input  wire         clk_hold,
    input  wire         rst_n,
    input  wire [23:0]  sample_data,
    input  wire         load,
    input  wire         chip_even,
    input  wire         chip_odd,
    input  wire         dump,
    input  wire         drain,
    input  wire [31:0]  hold_in,
    output wire [31:0]  hold_out
);

    reg [15:0] sum_i_q;
    reg [15:0] sum_q_q;
    reg [31:0] hold_q;

    // select and negate
    // A chip of 1 inverts the sample here and adds the plus-one of the
    // negation as a carry input below.
    wire [5:0] even_i = sample_data[11:6]  ^ {6{chip_even}};
    wire [5:0] even_q = sample_data[5:0]   ^ {6{chip_even}};
    wire [5:0] odd_i  = sample_data[23:18] ^ {6{chip_odd}};
    wire [5:0] odd_q  = sample_data[17:12] ^ {6{chip_odd}};

    // Samples are added in offset binary, with the sign bit inverted, so the
    // adders need no sign extension. That adds 64 a pair, or 0x4000 over the
    // 256 pairs of a block, which the dump takes off the top two bits.
    wire [6:0] pair_i = {1'b0, ~even_i[5], even_i[4:0]} + {1'b0, ~odd_i[5], odd_i[4:0]} + {6'd0, chip_even};
    wire [6:0] pair_q = {1'b0, ~even_q[5], even_q[4:0]} + {1'b0, ~odd_q[5], odd_q[4:0]} + {6'd0, chip_even};

    // first pair of a block loads
    wire [15:0] base_i = load ? 16'd0 : sum_i_q;
    wire [15:0] base_q = load ? 16'd0 : sum_q_q;

    wire [15:0] next_i = base_i + {9'd0, pair_i} + {15'd0, chip_odd};
    wire [15:0] next_q = base_q + {9'd0, pair_q} + {15'd0, chip_odd};

    // accumulator, idle pairs add zero
    always @(posedge clk_accumulate or negedge rst_n) begin
        if (!rst_n) begin
            sum_i_q <= 16'd0;
            sum_q_q <= 16'd0;
        end else begin
            sum_i_q <= next_i;
            sum_q_q <= next_q;
        end
    end

    // block sums without the offset
    wire [31:0] block_sum = {sum_i_q[15:14] - 2'd1, sum_i_q[13:0],
                             sum_q_q[15:14] - 2'd1, sum_q_q[13:0]};

    // hold register, dump then drain
    always @(posedge clk_hold or negedge rst_n) begin
        if (!rst_n) begin
            hold_q <= 32'd0;
        end else if (dump) begin
            hold_q <= block_sum;
        end else if (drain) begin
            hold_q <= hold_in;
        end
    end

    assign hold_out = hold_q;

endmodule
