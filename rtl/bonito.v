// ==========================================================================
// bonito.v
// Bonito-RDP range-Doppler processor top level
// ==========================================================================

// The derivative's build sets the gate count here, since no bench or
// sign-off run overrides a parameter of the top.
`ifndef BONITO_GATES
`define BONITO_GATES 40
`endif

module bonito #(
    parameter GATES = `BONITO_GATES
) (
    // clocks and resets
    input  wire         clk_core,
    input  wire         clk_reg,
    input  wire         rst_core_n,
    input  wire         rst_reg_n,

    // samples
    input  wire [23:0]  smp_data,
    input  wire         smp_valid,
    input  wire         smp_pulse,
    input  wire         smp_frame,

    // map
    output wire [31:0]  map_data,
    output wire [5:0]   map_gate,
    output wire [4:0]   map_bin,
    output wire         map_valid,
    input  wire         map_ready,

    // registers
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    // test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam GROUPS = GATES / 8;

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    wire core_rst_n;
    wire reg_rst_n;

    bonito_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    bonito_reset_sync u_reg_reset (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_n)
    );

    // ----------------------------------------------------------------------
    // Register crossing
    // ----------------------------------------------------------------------

    wire        request;
    wire        held_write;
    wire [7:0]  held_address;
    wire [27:0] held_write_data;
    wire        acknowledge;
    wire [31:0] read_data;

    bonito_reg_front u_reg_front (
        .clk             (clk_reg),
        .rst_n           (reg_rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .request         (request),
        .held_write      (held_write),
        .held_address    (held_address),
        .held_write_data (held_write_data),
        .acknowledge     (acknowledge),
        .read_data       (read_data)
    );

    // ----------------------------------------------------------------------
    // Register file
    // ----------------------------------------------------------------------

    wire        clk_config;
    wire        config_enable;
    wire        run;
    wire [11:0] range_start;
    wire [3:0]  derot_shift;
    wire [4:0]  fft_mask;
    wire        code_write;
    wire [7:0]  code_address;
    wire [15:0] code_data;
    wire        phasor_write;
    wire [4:0]  phasor_index;
    wire [23:0] phasor_data;
    wire [4:0]  phasor_read_index;
    wire [23:0] phasor_read_data;
    wire        seq_stopped;
    wire        seq_priming;
    wire        seq_waiting;
    wire        seq_open;
    wire [4:0]  seq_pulse;
    wire        front_busy;
    wire        back_busy;
    wire        sync_error;
    wire        prime_error;
    wire        overrun;
    wire        frame_done;

    bonito_clock_gate u_config_gate (
        .clk         (clk_core),
        .enable      (config_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_config)
    );

    bonito_reg_file #(
        .GATES (GATES)
    ) u_reg_file (
        .clk               (clk_core),
        .clk_config        (clk_config),
        .rst_n             (core_rst_n),
        .request           (request),
        .held_write        (held_write),
        .held_address      (held_address),
        .held_write_data   (held_write_data),
        .acknowledge       (acknowledge),
        .read_data         (read_data),
        .run               (run),
        .range_start       (range_start),
        .derot_shift       (derot_shift),
        .fft_mask          (fft_mask),
        .config_enable     (config_enable),
        .code_write        (code_write),
        .code_address      (code_address),
        .code_data         (code_data),
        .phasor_write      (phasor_write),
        .phasor_index      (phasor_index),
        .phasor_data       (phasor_data),
        .phasor_read_index (phasor_read_index),
        .phasor_read_data  (phasor_read_data),
        .seq_stopped       (seq_stopped),
        .seq_priming       (seq_priming),
        .seq_waiting       (seq_waiting),
        .seq_open          (seq_open),
        .seq_pulse         (seq_pulse),
        .front_busy        (front_busy),
        .back_busy         (back_busy),
        .sync_error        (sync_error),
        .prime_error       (prime_error),
        .overrun           (overrun),
        .frame_done        (frame_done)
    );

    // ----------------------------------------------------------------------
    // Sequencer
    // ----------------------------------------------------------------------

    wire        pair_valid;
    wire        pair_pulse;
    wire        pair_frame;
    wire        accept;
    wire        block_first;
    wire        block_last;
    wire        prime;
    wire        code_active;
    wire        code_load;
    wire [11:0] code_start;
    wire        code_ready;
    wire [1:0]  code_chips;
    wire        block_event;
    wire [2:0]  block_index;
    wire [4:0]  block_pulse;
    wire        block_final;
    wire        frame_parity;
    wire        cancel;

    bonito_sequencer #(
        .GATES (GATES)
    ) u_sequencer (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .run          (run),
        .range_start  (range_start),
        .pair_valid   (pair_valid),
        .pair_pulse   (pair_pulse),
        .pair_frame   (pair_frame),
        .accept       (accept),
        .block_first  (block_first),
        .block_last   (block_last),
        .prime        (prime),
        .code_active  (code_active),
        .code_load    (code_load),
        .code_start   (code_start),
        .code_ready   (code_ready),
        .block_event  (block_event),
        .block_index  (block_index),
        .block_pulse  (block_pulse),
        .block_final  (block_final),
        .frame_parity (frame_parity),
        .cancel       (cancel),
        .stopped      (seq_stopped),
        .priming      (seq_priming),
        .waiting      (seq_waiting),
        .frame_open   (seq_open),
        .pulse        (seq_pulse),
        .sync_error   (sync_error),
        .prime_error  (prime_error)
    );

    // ----------------------------------------------------------------------
    // Code store
    // ----------------------------------------------------------------------

    bonito_code_store u_code (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .write         (code_write),
        .write_address (code_address),
        .write_data    (code_data),
        .active        (code_active),
        .load          (code_load),
        .start_chip    (code_start),
        .advance       (accept | prime),
        .ready         (code_ready),
        .chips         (code_chips)
    );

    // ----------------------------------------------------------------------
    // Broadcast and correlators
    // ----------------------------------------------------------------------

    wire [GROUPS*24-1:0] group_data;
    wire [GROUPS-1:0]    group_accumulate;
    wire [GROUPS-1:0]    group_load;
    wire [GROUPS-1:0]    group_dump;
    wire [GATES-1:0]     chip_even;
    wire [GATES-1:0]     chip_odd;
    wire                 drain;
    wire [31:0]          drain_data;
    wire                 clk_accumulate;
    wire                 clk_hold;

    bonito_broadcast #(
        .GATES (GATES)
    ) u_broadcast (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .smp_data         (smp_data),
        .smp_valid        (smp_valid),
        .smp_pulse        (smp_pulse),
        .smp_frame        (smp_frame),
        .pair_valid       (pair_valid),
        .pair_pulse       (pair_pulse),
        .pair_frame       (pair_frame),
        .accept           (accept),
        .block_first      (block_first),
        .block_last       (block_last),
        .prime            (prime),
        .code_chips       (code_chips),
        .group_data       (group_data),
        .group_accumulate (group_accumulate),
        .group_load       (group_load),
        .group_dump       (group_dump),
        .chip_even        (chip_even),
        .chip_odd         (chip_odd)
    );

    bonito_clock_gate u_accumulate_gate (
        .clk         (clk_core),
        .enable      (|group_accumulate),
        .test_enable (scan_en),
        .gated_clk   (clk_accumulate)
    );

    bonito_clock_gate u_hold_gate (
        .clk         (clk_core),
        .enable      ((|group_dump) | drain),
        .test_enable (scan_en),
        .gated_clk   (clk_hold)
    );

    bonito_correlator_bank #(
        .GATES (GATES)
    ) u_corr (
        .clk_accumulate   (clk_accumulate),
        .clk_hold         (clk_hold),
        .rst_n            (core_rst_n),
        .group_data       (group_data),
        .group_load       (group_load),
        .group_dump       (group_dump),
        .chip_even        (chip_even),
        .chip_odd         (chip_odd),
        .drain            (drain),
        .drain_data       (drain_data)
    );

    // ----------------------------------------------------------------------
    // Partial sums
    // ----------------------------------------------------------------------

    wire        pulse_ready;
    wire        pulse_bank;
    wire [4:0]  pulse_index;
    wire        pulse_frame;
    wire        frame_cancel;
    wire        cancel_frame;
    wire        psum_read;
    wire        psum_bank;
    wire [8:0]  psum_address;
    wire [31:0] psum_data;

    bonito_psum_buffer #(
        .GATES (GATES)
    ) u_psum (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .block_event  (block_event),
        .block_index  (block_index),
        .block_pulse  (block_pulse),
        .block_final  (block_final),
        .frame_parity (frame_parity),
        .cancel       (cancel),
        .drain        (drain),
        .drain_data   (drain_data),
        .front_busy   (front_busy),
        .pulse_ready  (pulse_ready),
        .pulse_bank   (pulse_bank),
        .pulse_index  (pulse_index),
        .pulse_frame  (pulse_frame),
        .frame_cancel (frame_cancel),
        .cancel_frame (cancel_frame),
        .psum_read    (psum_read),
        .psum_bank    (psum_bank),
        .psum_address (psum_address),
        .psum_data    (psum_data)
    );

    // ----------------------------------------------------------------------
    // Back end
    // ----------------------------------------------------------------------

    bonito_back_end #(
        .GATES (GATES)
    ) u_back (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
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
        .fft_mask          (fft_mask),
        .busy              (back_busy),
        .overrun           (overrun),
        .frame_done        (frame_done),
        .map_data          (map_data),
        .map_gate          (map_gate),
        .map_bin           (map_bin),
        .map_valid         (map_valid),
        .map_ready         (map_ready)
    );

    // ----------------------------------------------------------------------
    // Scan
    // ----------------------------------------------------------------------

    // Chains are stitched after placement, so the ports stay open here.
    wire unused_scan_in = ^scan_in;

    assign scan_out = 16'd0;

endmodule
