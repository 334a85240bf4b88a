// ==========================================================================
// bonito_fft_stage.v
// Delay commutator and butterfly of one FFT stage
// ==========================================================================

module bonito_fft_stage #(
    parameter STAGE     = 0,
    parameter STEP_BITS = (STAGE <= 1) ? 4 : 5 - STAGE
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        advance,
    input  wire [STEP_BITS-1:0] step,
    input  wire        scale,
    input  wire [31:0] upper_in,
    input  wire [31:0] lower_in,
    output wire [31:0] upper_out,
    output wire [31:0] lower_out
);

    localparam SPAN      = 16 >> STAGE;
    localparam DELAY     = (STAGE == 0) ? 1 : SPAN;
    localparam PHASE_BIT = (STAGE == 0) ? 0 : STEP_BITS - 1;

    // -----------------------------------------------------------------------
    // Arithmetic helpers
    // -----------------------------------------------------------------------

    // rnd(x, s) = (x + 2^(s-1)) >>> s. The sums take the 2^(s-1) as a
    // carry in, and the products take it into their adder trees.

    function [15:0] saturate;
        input signed [18:0] value;
        begin
            if (value > 19'sd32767)
                saturate = 16'h7fff;
            else if (value < -19'sd32768)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

    // sat16 of biased >>> scale
    function [15:0] limit_sum;
        input signed [17:0] biased;
        input               scale_bit;
        begin
            if (scale_bit)
                limit_sum = saturate({{2{biased[17]}}, biased[17:1]});
            else
                limit_sum = saturate({biased[17], biased});
        end
    endfunction

    // sat16 of biased >>> (14 + scale), from high = biased >>> 14
    function [15:0] limit_product;
        input signed [18:0] high;
        input               scale_bit;
        begin
            if (scale_bit)
                limit_product = saturate({high[18], high[18:1]});
            else
                limit_product = saturate(high);
        end
    endfunction

    // T(k) as {TI, TI + TQ, TQ - TI}
    function [47:0] twiddle;
        input [3:0] index;
        begin
            case (index)
                4'd0:     twiddle = {16'sd16384,  16'sd16384,  -16'sd16384};
                4'd1:     twiddle = {16'sd16069,  16'sd12873,  -16'sd19265};
                4'd2:     twiddle = {16'sd15137,  16'sd8867,   -16'sd21407};
                4'd3:     twiddle = {16'sd13623,  16'sd4521,   -16'sd22725};
                4'd4:     twiddle = {16'sd11585,  16'sd0,      -16'sd23170};
                4'd5:     twiddle = {16'sd9102,   -16'sd4521,  -16'sd22725};
                4'd6:     twiddle = {16'sd6270,   -16'sd8867,  -16'sd21407};
                4'd7:     twiddle = {16'sd3196,   -16'sd12873, -16'sd19265};
                4'd8:     twiddle = {16'sd0,      -16'sd16384, -16'sd16384};
                4'd9:     twiddle = {-16'sd3196,  -16'sd19265, -16'sd12873};
                4'd10:    twiddle = {-16'sd6270,  -16'sd21407, -16'sd8867};
                4'd11:    twiddle = {-16'sd9102,  -16'sd22725, -16'sd4521};
                4'd12:    twiddle = {-16'sd11585, -16'sd23170, 16'sd0};
                4'd13:    twiddle = {-16'sd13623, -16'sd22725, 16'sd4521};
                4'd14:    twiddle = {-16'sd15137, -16'sd21407, 16'sd8867};
                default:  twiddle = {-16'sd16069, -16'sd19265, 16'sd12873};
            endcase
        end
    endfunction

    // x 15137 + y 6270 (odd), x 11585 (half) or x 16384
    function [31:0] rotate_product;
        input signed [17:0] x;
        input signed [17:0] y;
        input               odd;
        input               half;
        reg   signed [31:0] wide_x;
        reg   signed [31:0] wide_y;
        reg   signed [31:0] common;
        reg   signed [31:0] middle;
        reg   signed [31:0] upper;
        begin
            wide_x = {{14{x[17]}}, x};
            wide_y = {{14{y[17]}}, y};
            common = (odd || half) ? wide_x - (wide_x <<< 10) : 32'sd0;
            middle = odd ? (wide_x <<< 5) - (wide_x <<< 8)
                   : half ? (wide_x <<< 8) + (wide_x <<< 6) - (wide_x <<< 12) : 32'sd0;
            upper  = (wide_y <<< 12) + (wide_y <<< 11) + (wide_y <<< 7) - (wide_y <<< 1);
            rotate_product = (wide_x <<< 14) + common + middle + upper;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Delay commutator
    // -----------------------------------------------------------------------

    reg  [31:0]         lower_delay_q [0:DELAY-1];
    reg  [31:0]         cross_delay_q [0:DELAY-1];

    wire                phase_a     = step[PHASE_BIT];
    wire [31:0]         lower_late  = lower_delay_q[DELAY-1];
    wire [31:0]         cross_in    = phase_a ? lower_late : upper_in;
    wire [31:0]         operand_a   = cross_delay_q[DELAY-1];
    wire [31:0]         operand_b   = phase_a ? upper_in : lower_late;

    integer slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < DELAY; slot = slot + 1) begin
                lower_delay_q[slot] <= 32'd0;
                cross_delay_q[slot] <= 32'd0;
            end
        end else if (advance) begin
            lower_delay_q[0] <= lower_in;
            cross_delay_q[0] <= cross_in;
            for (slot = 1; slot < DELAY; slot = slot + 1) begin
                lower_delay_q[slot] <= lower_delay_q[slot-1];
                cross_delay_q[slot] <= cross_delay_q[slot-1];
            end
        end
    end

    // Pair n sits at the butterfly inputs on step DELAY + n, and uses
    // twiddle T((n mod SPAN) << STAGE).

    wire signed [15:0]  a_i       = operand_a[31:16];
    wire signed [15:0]  a_q       = operand_a[15:0];
    wire signed [15:0]  b_i       = operand_b[31:16];
    wire signed [15:0]  b_q       = operand_b[15:0];

    wire signed [16:0]  sum_i     = a_i + b_i + $signed({16'd0, scale});
    wire signed [16:0]  sum_q     = a_q + b_q + $signed({16'd0, scale});
    wire signed [16:0]  diff_i    = a_i - b_i;
    wire signed [16:0]  diff_q    = a_q - b_q;

    reg         [31:0]  upper_q;
    reg         [31:0]  lower_q;

    assign upper_out = upper_q;
    assign lower_out = lower_q;

    generate
        if (STAGE == 0) begin : general

            // -----------------------------------------------------------------
            // Any twiddle, as a three-multiplier complex product
            // -----------------------------------------------------------------

            // I = TI (dI + dQ) - dQ (TI + TQ), Q = TI (dI + dQ) + dI (TQ - TI)
            wire signed [31:0] bias          = scale ? 32'sd16384 : 32'sd8192;
            wire [47:0]        twiddle_value = twiddle(step - 4'd1);
            wire signed [17:0] diff_sum      = {diff_i[16], diff_i} + {diff_q[16], diff_q};

            reg signed [16:0]  sum_i_q;
            reg signed [16:0]  sum_q_q;
            reg signed [16:0]  diff_i_q;
            reg signed [16:0]  diff_q_q;
            reg signed [17:0]  diff_sum_q;
            reg signed [15:0]  twiddle_i_q;
            reg signed [15:0]  twiddle_sum_q;
            reg signed [15:0]  twiddle_diff_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum_i_q        <= 17'sd0;
                    sum_q_q        <= 17'sd0;
                    diff_i_q       <= 17'sd0;
                    diff_q_q       <= 17'sd0;
                    diff_sum_q     <= 18'sd0;
                    twiddle_i_q    <= 16'sd0;
                    twiddle_sum_q  <= 16'sd0;
                    twiddle_diff_q <= 16'sd0;
                end else if (advance) begin
                    sum_i_q        <= sum_i;
                    sum_q_q        <= sum_q;
                    diff_i_q       <= diff_i;
                    diff_q_q       <= diff_q;
                    diff_sum_q     <= diff_sum;
                    twiddle_i_q    <= twiddle_value[47:32];
                    twiddle_sum_q  <= twiddle_value[31:16];
                    twiddle_diff_q <= twiddle_value[15:0];
                end
            end

            // products
            reg         [31:0] upper_round_q;
            reg signed  [32:0] product_common_q;
            reg signed  [31:0] product_q_q;
            reg signed  [31:0] product_i_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    upper_round_q    <= 32'd0;
                    product_common_q <= 33'sd0;
                    product_q_q      <= 32'sd0;
                    product_i_q      <= 32'sd0;
                end else if (advance) begin
                    upper_round_q    <= {limit_sum({sum_i_q[16], sum_i_q}, scale), limit_sum({sum_q_q[16], sum_q_q}, scale)};
                    product_common_q <= diff_sum_q * twiddle_i_q + bias;
                    product_q_q      <= diff_q_q * twiddle_sum_q;
                    product_i_q      <= diff_i_q * twiddle_diff_q;
                end
            end

            // complex sum and rounding
            wire signed [33:0] result_i = product_common_q - {{2{product_q_q[31]}}, product_q_q};
            wire signed [33:0] result_q = product_common_q + {{2{product_i_q[31]}}, product_i_q};

            // the low bits only carry into the rounded part
            wire               unused_result = &{1'b0, result_i[33], result_i[13:0], result_q[33], result_q[13:0]};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    upper_q <= 32'd0;
                    lower_q <= 32'd0;
                end else if (advance) begin
                    upper_q <= upper_round_q;
                    lower_q <= {limit_product(result_i[32:14], scale), limit_product(result_q[32:14], scale)};
                end
            end

        end else if (STAGE == 1) begin : rotate

            // -----------------------------------------------------------------
            // Twiddles T(0), T(2) .. T(14)
            // -----------------------------------------------------------------

            // Every product is x 15137 + y 6270 (T(2), T(6), T(10), T(14)),
            // x 11585 (T(4), T(12)) or x 16384, where x and y are sums or
            // differences of dI and dQ. The constants share one shift-add
            // network: 15137 = 2^14 - 2^10 - 2^8 + 2^5 + 1,
            // 11585 = 2^14 - 2^12 - 2^10 + 2^8 + 2^6 + 1, 6270 = 2^12 + 2^11 + 2^7 - 2.
            wire signed [31:0] bias     = scale ? 32'sd16384 : 32'sd8192;
            wire signed [17:0] wide_i   = {diff_i[16], diff_i};
            wire signed [17:0] wide_q   = {diff_q[16], diff_q};
            wire signed [17:0] plus     = wide_i + wide_q;
            wire signed [17:0] minus    = wide_q - wide_i;

            reg  signed [17:0] x_i;
            reg  signed [17:0] y_i;
            reg  signed [17:0] x_q;
            reg  signed [17:0] y_q;

            always @(*) begin
                y_i = 18'sd0;
                y_q = 18'sd0;
                case (step[2:0])
                    3'd0: begin
                        x_i = wide_i;
                        x_q = wide_q;
                    end
                    3'd1: begin
                        x_i = wide_i;
                        y_i = wide_q;
                        x_q = wide_q;
                        y_q = -wide_i;
                    end
                    3'd2: begin
                        x_i = plus;
                        x_q = minus;
                    end
                    3'd3: begin
                        x_i = wide_q;
                        y_i = wide_i;
                        x_q = -wide_i;
                        y_q = wide_q;
                    end
                    3'd4: begin
                        x_i = wide_q;
                        x_q = -wide_i;
                    end
                    3'd5: begin
                        x_i = wide_q;
                        y_i = -wide_i;
                        x_q = -wide_i;
                        y_q = -wide_q;
                    end
                    3'd6: begin
                        x_i = minus;
                        x_q = -plus;
                    end
                    default: begin
                        x_i = -wide_i;
                        y_i = wide_q;
                        x_q = -wide_q;
                        y_q = -wide_i;
                    end
                endcase
            end

            reg signed [16:0]  sum_i_q;
            reg signed [16:0]  sum_q_q;
            reg signed [17:0]  x_i_q;
            reg signed [17:0]  y_i_q;
            reg signed [17:0]  x_q_q;
            reg signed [17:0]  y_q_q;
            reg                odd_q;
            reg                half_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum_i_q <= 17'sd0;
                    sum_q_q <= 17'sd0;
                    x_i_q   <= 18'sd0;
                    y_i_q   <= 18'sd0;
                    x_q_q   <= 18'sd0;
                    y_q_q   <= 18'sd0;
                    odd_q   <= 1'b0;
                    half_q  <= 1'b0;
                end else if (advance) begin
                    sum_i_q <= sum_i;
                    sum_q_q <= sum_q;
                    x_i_q   <= x_i;
                    y_i_q   <= y_i;
                    x_q_q   <= x_q;
                    y_q_q   <= y_q;
                    odd_q   <= step[0];
                    half_q  <= (step[1:0] == 2'b10);
                end
            end

            // products
            reg         [31:0] upper_round_q;
            reg signed  [17:0] product_i_q;
            reg signed  [17:0] product_q_q;

            wire signed [31:0] product_i = rotate_product(x_i_q, y_i_q, odd_q, half_q) + bias;
            wire signed [31:0] product_q = rotate_product(x_q_q, y_q_q, odd_q, half_q) + bias;
            wire               unused_low = &{1'b0, product_i[13:0], product_q[13:0]};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    upper_round_q <= 32'd0;
                    product_i_q   <= 18'sd0;
                    product_q_q   <= 18'sd0;
                end else if (advance) begin
                    upper_round_q <= {limit_sum({sum_i_q[16], sum_i_q}, scale), limit_sum({sum_q_q[16], sum_q_q}, scale)};
                    product_i_q   <= product_i[31:14];
                    product_q_q   <= product_q[31:14];
                end
            end

            // rounding
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    upper_q <= 32'd0;
                    lower_q <= 32'd0;
                end else if (advance) begin
                    upper_q <= upper_round_q;
                    lower_q <= {limit_product({product_i_q[17], product_i_q}, scale),
                                limit_product({product_q_q[17], product_q_q}, scale)};
                end
            end

        end else if (STAGE == 2) begin : constant

            // -----------------------------------------------------------------
            // Twiddles T(0), T(4), T(8), T(12)
            // -----------------------------------------------------------------

            // T(4) and T(12) share the factor 11585, T(0) and T(8) are shifts
            wire signed [31:0] bias        = scale ? 32'sd16384 : 32'sd8192;
            wire signed [17:0] wide_diff_i = {diff_i[16], diff_i};
            wire signed [17:0] wide_diff_q = {diff_q[16], diff_q};

            reg  signed [17:0] operand_i;
            reg  signed [17:0] operand_q;

            always @(*) begin
                case (step[1:0])
                    2'd0: begin
                        operand_i = wide_diff_i;
                        operand_q = wide_diff_q;
                    end
                    2'd1: begin
                        operand_i = wide_diff_i + wide_diff_q;
                        operand_q = wide_diff_q - wide_diff_i;
                    end
                    2'd2: begin
                        operand_i = wide_diff_q;
                        operand_q = -wide_diff_i;
                    end
                    default: begin
                        operand_i = wide_diff_q - wide_diff_i;
                        operand_q = -(wide_diff_i + wide_diff_q);
                    end
                endcase
            end

            reg signed [16:0]  sum_i_q;
            reg signed [16:0]  sum_q_q;
            reg signed [17:0]  operand_i_q;
            reg signed [17:0]  operand_q_q;
            reg                odd_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum_i_q     <= 17'sd0;
                    sum_q_q     <= 17'sd0;
                    operand_i_q <= 18'sd0;
                    operand_q_q <= 18'sd0;
                    odd_q       <= 1'b0;
                end else if (advance) begin
                    sum_i_q     <= sum_i;
                    sum_q_q     <= sum_q;
                    operand_i_q <= operand_i;
                    operand_q_q <= operand_q;
                    odd_q       <= step[0];
                end
            end

            // products, of which only bits 31:14 reach the result
            wire signed [31:0] product_i = (odd_q ? operand_i_q * 15'sd11585 : $signed({operand_i_q, 14'd0})) + bias;
            wire signed [31:0] product_q = (odd_q ? operand_q_q * 15'sd11585 : $signed({operand_q_q, 14'd0})) + bias;
            wire               unused_low = &{1'b0, product_i[13:0], product_q[13:0]};

            reg         [31:0] upper_round_q;
            reg signed  [17:0] product_i_q;
            reg signed  [17:0] product_q_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    upper_round_q <= 32'd0;
                    product_i_q   <= 18'sd0;
                    product_q_q   <= 18'sd0;
                end else if (advance) begin
                    upper_round_q <= {limit_sum({sum_i_q[16], sum_i_q}, scale), limit_sum({sum_q_q[16], sum_q_q}, scale)};
                    product_i_q   <= product_i[31:14];
                    product_q_q   <= product_q[31:14];
                end
            end

            // rounding
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    upper_q <= 32'd0;
                    lower_q <= 32'd0;
                end else if (advance) begin
                    upper_q <= upper_round_q;
                    lower_q <= {limit_product({product_i_q[17], product_i_q}, scale),
                                limit_product({product_q_q[17], product_q_q}, scale)};
                end
            end

        end else begin : trivial

            // -----------------------------------------------------------------
            // Twiddles T(0) and T(8)
            // -----------------------------------------------------------------

            // T(8) turns the difference by -j, taken from swapped operands
            wire               turn   = (STAGE == 3) && step[0];
            wire signed [16:0] turn_i = turn ? diff_q : diff_i;
            wire signed [16:0] turn_q = turn ? (b_i - a_i) : diff_q;

            // a difference of 65535 takes an eighteenth bit once biased
            wire signed [17:0] biased_i = {turn_i[16], turn_i} + $signed({17'd0, scale});
            wire signed [17:0] biased_q = {turn_q[16], turn_q} + $signed({17'd0, scale});

            // one register level, since no product is taken
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    upper_q <= 32'd0;
                    lower_q <= 32'd0;
                end else if (advance) begin
                    upper_q <= {limit_sum({sum_i[16], sum_i}, scale), limit_sum({sum_q[16], sum_q}, scale)};
                    lower_q <= {limit_sum(biased_i, scale), limit_sum(biased_q, scale)};
                end
            end

        end
    endgenerate

endmodule
