// ==========================================================================
// bonito_back_end.v
// Derotator, corner turn, Doppler FFT and map output
// ==========================================================================

module bonito_back_end #(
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
    input  wire [4:0]  fft_mask,
    output wire        busy,
    output wire        overrun,
    output wire        frame_done,
    output wire [31:0] map_data,
    output wire [5:0]  map_gate,
    output wire [4:0]  map_bin,
    output wire        map_valid,
    input  wire        map_ready
);

    // profile writes
    wire        write_valid;
    wire [5:0]  write_gate;
    wire [1:0]  write_hyp;
    wire [4:0]  write_pulse;
    wire [31:0] write_data;
    wire        commit;
    wire        derot_busy;

    // reader state
    wire        read_pending;
    wire [5:0]  read_gate;
    wire        reader_busy;
    wire        reader_start;
    wire        word_valid;
    wire [63:0] word_data;

    // transform output
    wire        slot_zero;
    wire        fft_busy;
    wire        push_valid;
    wire [31:0] push_data;

    // output buffer
    wire [2:0]  output_count;
    wire        output_full;
    wire        map_busy;

    bonito_derotator #(
        .GATES (GATES)
    ) u_derot (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .pulse_ready       (pulse_ready),
        .pulse_bank        (pulse_bank),
        .pulse_index       (pulse_index),
        .pulse_frame       (pulse_frame),
        .frame_cancel      (frame_cancel),
        .cancel_frame      (cancel_frame),
        .psum_read         (psum_read),
        .psum_bank         (psum_bank),
        .psum_address      (psum_address),
        .psum_data         (psum_data),
        .phasor_write      (phasor_write),
        .phasor_index      (phasor_index),
        .phasor_data       (phasor_data),
        .phasor_read_index (phasor_read_index),
        .phasor_read_data  (phasor_read_data),
        .derot_shift       (derot_shift),
        .read_pending      (read_pending),
        .read_gate         (read_gate),
        .write_valid       (write_valid),
        .write_gate        (write_gate),
        .write_hyp         (write_hyp),
        .write_pulse       (write_pulse),
        .write_data        (write_data),
        .commit            (commit),
        .overrun           (overrun),
        .busy              (derot_busy)
    );

    bonito_corner_turn #(
        .GATES (GATES)
    ) u_cturn (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_valid  (write_valid),
        .write_gate   (write_gate),
        .write_hyp    (write_hyp),
        .write_pulse  (write_pulse),
        .write_data   (write_data),
        .commit       (commit),
        .read_pending (read_pending),
        .read_gate    (read_gate),
        .output_count (output_count),
        .slot_zero    (slot_zero),
        .reader_busy  (reader_busy),
        .reader_start (reader_start),
        .word_valid   (word_valid),
        .word_data    (word_data)
    );

    bonito_fft u_fft (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .fft_mask     (fft_mask),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .reader_busy  (reader_busy),
        .reader_start (reader_start),
        .slot_zero    (slot_zero),
        .output_full  (output_full),
        .push_valid   (push_valid),
        .push_data    (push_data),
        .busy         (fft_busy)
    );

    bonito_map_output #(
        .GATES (GATES)
    ) u_map (
        .clk        (clk),
        .rst_n      (rst_n),
        .push_valid (push_valid),
        .push_data  (push_data),
        .count      (output_count),
        .full       (output_full),
        .busy       (map_busy),
        .frame_done (frame_done),
        .map_data   (map_data),
        .map_gate   (map_gate),
        .map_bin    (map_bin),
        .map_valid  (map_valid),
        .map_ready  (map_ready)
    );

    assign busy = derot_busy || read_pending || reader_busy || fft_busy || map_busy;

endmodule
