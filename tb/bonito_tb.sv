// ==========================================================================
// bonito_tb.sv
// Self-checking top-level testbench of Bonito-RDP
// ==========================================================================

`timescale 1ns/1ps

module bonito_tb;

    // ======================================================================
    // Sizes and register map
    // ======================================================================

    // Gate count of the build, from the same define as the RTL
`ifdef BONITO_GATES
    localparam int BUILD_GATES  = `BONITO_GATES;
`else
    localparam int BUILD_GATES  = 40;
`endif

    localparam int MAX_GATES    = 56;
    localparam int MAX_BEATS    = MAX_GATES * 32;
    localparam int PULSE_PAIRS  = 2048;
    localparam int PAIRS        = 32 * PULSE_PAIRS;
    localparam int FRAME_PERIOD = 73728;
    localparam int IDLE_CYCLES  = FRAME_PERIOD - PAIRS;
    localparam int CONFIG_WORDS = 290;

    localparam logic [7:0] ADDR_ID          = 8'h00;
    localparam logic [7:0] ADDR_CTRL        = 8'h01;
    localparam logic [7:0] ADDR_STATUS      = 8'h02;
    localparam logic [7:0] ADDR_FLAGS       = 8'h03;
    localparam logic [7:0] ADDR_RANGE_START = 8'h04;
    localparam logic [7:0] ADDR_SCALE       = 8'h05;
    localparam logic [7:0] ADDR_CODE_ADDR   = 8'h06;
    localparam logic [7:0] ADDR_CODE_DATA   = 8'h07;
    localparam logic [7:0] ADDR_FRAMES      = 8'h08;
    localparam logic [7:0] ADDR_PHASOR      = 8'h20;

    localparam logic [23:0] ID_UPPER        = 24'h52_4401;
    localparam logic [31:0] SCALE_RESET     = 32'h0000_1F05;
    localparam logic [31:0] PHASOR_RESET    = 32'h07FF_0000;
    localparam logic [31:0] RANGE_MASK      = 32'h0000_0FFF;
    localparam logic [31:0] SCALE_MASK      = 32'h0000_1F0F;
    localparam logic [31:0] PHASOR_MASK     = 32'h0FFF_0FFF;

    localparam logic [31:0] FLAG_OVERRUN    = 32'h1;
    localparam logic [31:0] FLAG_SYNC       = 32'h2;
    localparam logic [31:0] FLAG_CONFIG     = 32'h4;
    localparam logic [31:0] FLAG_PRIME      = 32'h8;

    localparam logic [4:0] STATE_IDLE       = 5'b00001;
    localparam logic [4:0] STATE_WAITING    = 5'b00100;

    // ======================================================================
    // Ports
    // ======================================================================

    logic        clk_core    = 1'b0;
    logic        clk_reg     = 1'b0;
    logic        rst_core_n  = 1'b1;
    logic        rst_reg_n   = 1'b1;
    logic [23:0] smp_data    = 24'd0;
    logic        smp_valid   = 1'b0;
    logic        smp_pulse   = 1'b0;
    logic        smp_frame   = 1'b0;
    logic        map_ready   = 1'b1;
    logic        reg_req     = 1'b0;
    logic        reg_write   = 1'b0;
    logic [7:0]  reg_addr    = 8'd0;
    logic [31:0] reg_wdata   = 32'd0;
    logic        scan_en     = 1'b0;
    logic        test_mode   = 1'b0;
    logic [15:0] scan_in     = 16'd0;

    wire  [31:0] map_data;
    wire  [5:0]  map_gate;
    wire  [4:0]  map_bin;
    wire         map_valid;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire  [15:0] scan_out;

    bonito dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .smp_pulse  (smp_pulse),
        .smp_frame  (smp_frame),
        .map_data   (map_data),
        .map_gate   (map_gate),
        .map_bin    (map_bin),
        .map_valid  (map_valid),
        .map_ready  (map_ready),
        .clk_reg    (clk_reg),
        .rst_reg_n  (rst_reg_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ======================================================================
    // Clocks
    // ======================================================================

    real period_ns = 8.333;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.333;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // The register clock starts off the core grid so that the two phases
    // sweep past each other through the run. A sweep can stretch one low
    // phase by reg_stretch to move the next rising edge against clk_core.
    real reg_stretch = 0.0;

    initial begin
        #3.1;
        forever begin
            #10.0 clk_reg = 1'b1;
            #10.0 clk_reg = 1'b0;
            if (reg_stretch > 0.0) begin
                #(reg_stretch);
                reg_stretch = 0.0;
            end
        end
    end

    longint  cycle       = 0;
    realtime core_rise   = 0.0;
    realtime core_before = 0.0;

    always @(posedge clk_core)
        cycle <= cycle + 1;

    always @(posedge clk_core) begin
        core_before = core_rise;
        core_rise   = $realtime;
    end

    // Places the next rising edge of clk_reg the given time after a rising
    // edge of clk_core. The register port must be idle.
    task automatic align_reg_clock(input real offset);
        real period;
        real phase;
        @(posedge clk_reg);
        period = core_rise - core_before;
        phase  = $realtime + 20.0 - core_rise;
        phase  = phase - period * $floor(phase / period);
        reg_stretch = offset - phase;
        if (reg_stretch < 0.0)
            reg_stretch += period;
    endtask

    // ======================================================================
    // Errors and reporting
    // ======================================================================

    // GATES comes from ID[7:0]. It must equal the build's gate count and
    // the gates line of every case.
    int    gates      = 0;
    int    beats      = 0;

    function automatic logic [31:0] id_value();
        return {ID_UPPER, gates[7:0]};
    endfunction

    string test_name  = "workload";
    bit    deadline   = 1'b0;
    int    errors     = 0;
    int    group_base = 0;
    string group_name = "";

    // Watchdog limit, which the deadline sweep raises
    realtime watchdog_ns = 6_000_000.0;

    function automatic void fail(input string text);
        errors++;
        $display("%12.1f ns  ERROR  %s", $realtime, text);
    endfunction

    function automatic void note(input string text);
        $display("%12.1f ns  %s", $realtime, text);
    endfunction

    function automatic void group_begin(input string name);
        group_base = errors;
        group_name = name;
    endfunction

    function automatic void group_end();
        string label;
        label = group_name;
        while (label.len() < 34)
            label = {label, " "};
        if (errors == group_base)
            $display("%12.1f ns  CHECK %s ok", $realtime, label);
        else
            $display("%12.1f ns  CHECK %s FAILED (%0d errors)", $realtime, label, errors - group_base);
    endfunction

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Stop early once the log says enough.
    always @(posedge clk_core)
        if (errors > 40) begin
            note("too many errors, run stopped");
            finish_run();
        end

    // ======================================================================
    // Random numbers
    // ======================================================================

    // Own generator, so that both simulators see the same stimulus.
    function automatic int unsigned next_random(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    int unsigned seed        = 1;
    int unsigned rand_gaps   = 1;
    int unsigned rand_ready  = 1;
    int unsigned rand_idle   = 1;
    int unsigned rand_access = 1;

    // ======================================================================
    // Case files
    // ======================================================================

    localparam int CASE_TARGETS  = 0;
    localparam int CASE_WRAP     = 1;
    localparam int CASE_SATURATE = 2;
    localparam int CASE_MIXED    = 3;
    localparam int SLOTS         = 7;

    logic [23:0] sample_store [0:SLOTS*PAIRS-1];
    logic [31:0] map_store    [0:SLOTS*MAX_BEATS-1];
    logic [31:0] config_store [0:4*CONFIG_WORDS-1];

    // Cases of the 40-gate block lie in tests/cases, those of other gate
    // counts in a folder of their own below it.
    function automatic string case_root();
        if (BUILD_GATES == 40)
            return "tests/cases/";
        return $sformatf("tests/cases/gates%0d/", BUILD_GATES);
    endfunction

    function automatic string case_name(input int case_index);
        case (case_index)
            CASE_TARGETS:  return "targets";
            CASE_WRAP:     return "wrap";
            CASE_SATURATE: return "saturate";
            default:       return "mixed";
        endcase
    endfunction

    function automatic int case_frames(input int case_index);
        case (case_index)
            CASE_TARGETS: return 3;
            CASE_WRAP:    return 2;
            default:      return 1;
        endcase
    endfunction

    function automatic int slot_of(input int case_index, input int frame);
        case (case_index)
            CASE_TARGETS:  return frame;
            CASE_WRAP:     return 3 + frame;
            CASE_SATURATE: return 5;
            default:       return 6;
        endcase
    endfunction

    // A missing file ends the run as a failure rather than a silent zero.
    task automatic read_hex_file(input string path, input int kind, input int first, input int last);
        int descriptor;
        descriptor = $fopen(path, "r");
        if (descriptor == 0) begin
            fail($sformatf("case file %s not found", path));
            finish_run();
        end
        $fclose(descriptor);
        case (kind)
            0:       $readmemh(path, config_store, first, last);
            1:       $readmemh(path, sample_store, first, last);
            default: $readmemh(path, map_store, first, last);
        endcase
    endtask

    // The case must have been written for the design's GATES.
    task automatic check_case_size(input string path);
        int    descriptor;
        int    case_gates;
        string line;
        case_gates = -1;
        descriptor = $fopen(path, "r");
        if (descriptor == 0) begin
            fail($sformatf("case file %s not found", path));
            finish_run();
        end
        while (!$feof(descriptor)) begin
            line = "";
            void'($fgets(line, descriptor));
            if ($sscanf(line, "gates %d", case_gates) == 1)
                break;
        end
        $fclose(descriptor);
        if (case_gates != gates) begin
            fail($sformatf("%s gives %0d gates, ID gives %0d", path, case_gates, gates));
            finish_run();
        end
    endtask

    task automatic load_case(input int case_index);
        string folder;
        int    slot;
        folder = {case_root(), case_name(case_index), "/"};
        check_case_size({folder, "case.txt"});
        read_hex_file({folder, "config.hex"}, 0, case_index * CONFIG_WORDS, case_index * CONFIG_WORDS + CONFIG_WORDS - 1);
        for (int frame = 0; frame < case_frames(case_index); frame++) begin
            slot = slot_of(case_index, frame);
            read_hex_file($sformatf("%ssamples_%0d.hex", folder, frame), 1, slot * PAIRS, slot * PAIRS + PAIRS - 1);
            read_hex_file($sformatf("%smap_%0d.hex", folder, frame), 2, slot * MAX_BEATS, slot * MAX_BEATS + beats - 1);
        end
        note($sformatf("case %s loaded from %s, %0d frames", case_name(case_index), folder, case_frames(case_index)));
    endtask

    function automatic logic [31:0] config_word(input int case_index, input int line);
        return config_store[case_index * CONFIG_WORDS + line];
    endfunction

    // ======================================================================
    // Sample stream
    // ======================================================================

    int          beat_count       = 0;
    int          gate_now         = 0;
    int          gate_beats       = 0;
    int          mismatches       = 0;
    int          frames_checked   = 0;
    int          frames_lost      = 0;
    longint      max_frame_cycles = 0;

    localparam int GAP_NONE       = 0;
    localparam int GAP_UNIFORM    = 1;
    localparam int GAP_BURSTS     = 2;
    localparam int GAP_LAST_PULSE = 3;

    localparam int FAULT_NONE         = 0;
    localparam int FAULT_EARLY        = 1;
    localparam int FAULT_LATE         = 2;
    localparam int FAULT_MISSING      = 3;
    localparam int FAULT_FRAME_MID    = 4;
    localparam int FAULT_FRAME_REPEAT = 5;

    typedef struct {
        bit    is_idle;
        int    idle_cycles;
        int    slot;
        int    tag;
        bit    expected;
        int    gap_mode;
        int    fault;
        int    fault_pulse;
        int    fault_pair;
        int    cut_pair;
        string name;
    } stream_item_t;

    typedef struct {
        int     slot;
        int     tag;
        longint strobe_cycle;
        string  name;
    } frame_t;

    stream_item_t stream_queue [$];
    frame_t       expected_frames [$];

    int unsigned  gap_before [0:PAIRS-1];

    bit           stream_active     = 1'b0;
    bit           stream_cut        = 1'b0;
    bit           flood             = 1'b0;
    int           stream_tag        = -1;
    int           stream_pair       = 0;
    int           items_done        = 0;
    int           items_queued      = 0;
    int           next_tag          = 0;
    longint       strobe_cycles [$];
    longint       strike_cycle      = -1;
    event         last_pair_driven;

    stream_item_t current_item;
    int           pair_index;
    int           gap_left;
    int           idle_left;
    longint       current_strobe;

    function automatic void fill_gaps(input int mode);
        int position;
        int burst;
        for (int i = 0; i < PAIRS; i++)
            gap_before[i] = 0;
        case (mode)
            GAP_UNIFORM: begin
                for (int k = 0; k < IDLE_CYCLES; k++) begin
                    position = 1 + int'(next_random(rand_gaps) % (PAIRS - 1));
                    gap_before[position]++;
                end
            end
            GAP_BURSTS: begin
                for (int k = 0; k < 8; k++) begin
                    position = 1 + int'(next_random(rand_gaps) % (PAIRS - 1));
                    gap_before[position] += IDLE_CYCLES / 8;
                end
            end
            GAP_LAST_PULSE: begin
                for (int k = 0; k < IDLE_CYCLES; k += burst) begin
                    burst = 1 + int'(next_random(rand_gaps) % 64);
                    if (k + burst > IDLE_CYCLES)
                        burst = IDLE_CYCLES - k;
                    position = PAIRS - PULSE_PAIRS + 1 + int'(next_random(rand_gaps) % (PULSE_PAIRS - 1));
                    gap_before[position] += burst;
                end
            end
            default: ;
        endcase
    endfunction

    task automatic queue_frame(input int slot, input bit expected, input int gap_mode, input string name);
        stream_item_t item;
        item.is_idle     = 1'b0;
        item.idle_cycles = 0;
        item.slot        = slot;
        item.tag         = next_tag++;
        item.expected    = expected;
        item.gap_mode    = gap_mode;
        item.fault       = FAULT_NONE;
        item.fault_pulse = 0;
        item.fault_pair  = 0;
        item.cut_pair    = -1;
        item.name        = name;
        stream_queue.push_back(item);
        items_queued++;
    endtask

    task automatic queue_fault(input int slot, input int fault, input int pulse, input int pair, input int cut_pair, input string name);
        stream_item_t item;
        item.is_idle     = 1'b0;
        item.idle_cycles = 0;
        item.slot        = slot;
        item.tag         = next_tag++;
        item.expected    = 1'b0;
        item.gap_mode    = GAP_NONE;
        item.fault       = fault;
        item.fault_pulse = pulse;
        item.fault_pair  = pair;
        item.cut_pair    = cut_pair;
        item.name        = name;
        stream_queue.push_back(item);
        items_queued++;
    endtask

    task automatic queue_idle(input int cycles);
        stream_item_t item;
        item.is_idle     = 1'b1;
        item.idle_cycles = cycles;
        item.slot        = 0;
        item.tag         = -1;
        item.expected    = 1'b0;
        item.gap_mode    = GAP_NONE;
        item.fault       = FAULT_NONE;
        item.fault_pulse = 0;
        item.fault_pair  = 0;
        item.cut_pair    = -1;
        item.name        = "idle";
        stream_queue.push_back(item);
        items_queued++;
    endtask

    task automatic wait_stream();
        while (items_done != items_queued || stream_active)
            @(posedge clk_core);
    endtask

    // Strobe pattern of pair i, with the fault of the item applied.
    function automatic void strobes(input stream_item_t item, input int i, output bit pulse, output bit frame);
        int p;
        int j;
        p = i / PULSE_PAIRS;
        j = i % PULSE_PAIRS;
        pulse = (j == 0);
        frame = (i == 0);
        case (item.fault)
            FAULT_EARLY:
                if (p == item.fault_pulse && j == item.fault_pair)
                    pulse = 1'b1;
            FAULT_LATE: begin
                if (p == item.fault_pulse && j == 0)
                    pulse = 1'b0;
                if (p == item.fault_pulse && j == item.fault_pair)
                    pulse = 1'b1;
            end
            FAULT_MISSING:
                if (p == item.fault_pulse && j == 0)
                    pulse = 1'b0;
            FAULT_FRAME_MID, FAULT_FRAME_REPEAT:
                if (p == item.fault_pulse && j == item.fault_pair) begin
                    pulse = 1'b1;
                    frame = 1'b1;
                end
            default: ;
        endcase
    endfunction

    // Idle cycles carry junk, since strobes and data count only with smp_valid.
    task automatic drive_idle();
        smp_valid <= 1'b0;
        smp_data  <= next_random(rand_idle) & 24'hFF_FFFF;
        smp_pulse <= next_random(rand_idle) & 1;
        smp_frame <= next_random(rand_idle) & 1;
    endtask

    always @(posedge clk_core) begin : stream_driver
        bit     pulse;
        bit     frame;
        frame_t record;

        if (!stream_active && stream_queue.size() > 0) begin
            current_item  = stream_queue.pop_front();
            stream_active = 1'b1;
            stream_cut    = 1'b0;
            pair_index    = 0;
            idle_left     = current_item.idle_cycles;
            if (!current_item.is_idle) begin
                stream_tag  = current_item.tag;
                stream_pair = 0;
                fill_gaps(current_item.gap_mode);
                gap_left = gap_before[0];
            end
        end

        if (!stream_active) begin
            if (cycle == strike_cycle) begin
                smp_valid <= 1'b1;
                smp_pulse <= 1'b1;
                smp_frame <= 1'b0;
                smp_data  <= sample_store[0];
            end else if (flood) begin
                smp_valid <= 1'b1;
                smp_pulse <= 1'b1;
                smp_frame <= 1'b1;
                smp_data  <= sample_store[0];
            end else
                drive_idle();
        end else if (current_item.is_idle) begin
            drive_idle();
            idle_left--;
            if (idle_left <= 0) begin
                stream_active = 1'b0;
                items_done++;
            end
        end else if (stream_cut) begin
            drive_idle();
            stream_active = 1'b0;
            items_done++;
        end else if (gap_left > 0) begin
            drive_idle();
            gap_left--;
        end else begin
            strobes(current_item, pair_index, pulse, frame);
            smp_valid <= 1'b1;
            smp_data  <= sample_store[current_item.slot * PAIRS + pair_index];
            smp_pulse <= pulse;
            smp_frame <= frame;
            stream_pair = pair_index;
            if (pair_index == 0) begin
                current_strobe = cycle + 1;
                strobe_cycles.push_back(current_strobe);
            end
            if (pair_index == current_item.cut_pair) begin
                if (current_item.fault != FAULT_NONE)
                    note($sformatf("%s sent, %0d frames waiting, %0d beats of the first taken",
                                   current_item.name, expected_frames.size(), beat_count));
                stream_active = 1'b0;
                items_done++;
            end else if (pair_index == PAIRS - 1) begin
                if (current_item.expected) begin
                    record.slot         = current_item.slot;
                    record.tag          = current_item.tag;
                    record.strobe_cycle = current_strobe;
                    record.name         = current_item.name;
                    expected_frames.push_back(record);
                end
                stream_active = 1'b0;
                items_done++;
                -> last_pair_driven;
            end else begin
                pair_index++;
                gap_left = gap_before[pair_index];
            end
        end
    end

    // ======================================================================
    // Map sink
    // ======================================================================

    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_COUNT  = 3;
    localparam int READY_FROM   = 4;

    int     ready_mode   = READY_HIGH;
    int     stall_left   = 0;
    int     ready_credit = 0;
    longint ready_cycle  = 0;

    // Bursts of 1 to 16 low cycles start with a probability of 10/256, which
    // holds map_ready low about a quarter of the time. The counting mode
    // takes exactly ready_credit beats and then holds map_ready low. The
    // timed mode raises map_ready in cycle ready_cycle, counted as the
    // stream counts its strobes, so the first beat is taken a cycle later.
    always @(posedge clk_core) begin : sink
        case (ready_mode)
            READY_LOW:  map_ready <= 1'b0;
            READY_HIGH: map_ready <= 1'b1;
            READY_FROM: map_ready <= (cycle >= ready_cycle);
            READY_COUNT: begin
                if (map_valid === 1'b1 && map_ready)
                    ready_credit--;
                map_ready <= (ready_credit > 0);
            end
            default: begin
                if (stall_left > 0) begin
                    stall_left--;
                    map_ready <= 1'b0;
                end else if ((next_random(rand_ready) & 255) < 10) begin
                    stall_left = int'(next_random(rand_ready) % 16);
                    map_ready <= 1'b0;
                end else
                    map_ready <= 1'b1;
            end
        endcase
    end

    // ======================================================================
    // Map scoreboard
    // ======================================================================

    bit          core_checks  = 1'b0;
    bit          reg_checks   = 1'b0;
    bit          hold_pending = 1'b0;
    logic [31:0] held_data;
    logic [5:0]  held_gate;
    logic [4:0]  held_bin;

    bit          seen [0:MAX_BEATS-1];

    function automatic void clear_frame_state();
        beat_count = 0;
        gate_now   = 0;
        gate_beats = 0;
        mismatches = 0;
        for (int k = 0; k < MAX_BEATS; k++)
            seen[k] = 1'b0;
    endfunction

    task automatic take_beat();
        frame_t      frame;
        int          index;
        logic [31:0] expected;

        if (expected_frames.size() == 0) begin
            fail($sformatf("unexpected beat gate %0d bin %0d data %08h", map_gate, map_bin, map_data));
            return;
        end
        frame = expected_frames[0];

        if ($isunknown({map_gate, map_bin, map_data})) begin
            fail($sformatf("beat with unknown bits in %s", frame.name));
            return;
        end
        if (map_gate >= gates) begin
            fail($sformatf("%s: gate %0d out of range", frame.name, map_gate));
            return;
        end

        if (beat_count == 0) begin
            if (map_gate != 0)
                fail($sformatf("%s: first beat from gate %0d", frame.name, map_gate));
            gate_now   = map_gate;
            gate_beats = 0;
        end else if (map_gate != gate_now) begin
            if (gate_beats != 32)
                fail($sformatf("%s: gate %0d left after %0d beats", frame.name, gate_now, gate_beats));
            if (map_gate != gate_now + 1)
                fail($sformatf("%s: gate %0d follows gate %0d", frame.name, map_gate, gate_now));
            gate_now   = map_gate;
            gate_beats = 0;
        end

        index = map_gate * 32 + map_bin;
        if (seen[index])
            fail($sformatf("%s: gate %0d bin %0d delivered twice", frame.name, map_gate, map_bin));
        seen[index] = 1'b1;
        gate_beats++;
        beat_count++;

        expected = map_store[frame.slot * MAX_BEATS + index];
        if (map_data !== expected) begin
            mismatches++;
            if (mismatches <= 8)
                fail($sformatf("%s: gate %0d bin %0d data %08h, model %08h",
                               frame.name, map_gate, map_bin, map_data, expected));
        end

        if (beat_count == beats) begin
            if (mismatches > 8)
                fail($sformatf("%s: %0d values differ from the model", frame.name, mismatches));
            if (cycle - frame.strobe_cycle > max_frame_cycles)
                max_frame_cycles = cycle - frame.strobe_cycle;
            note($sformatf("frame %s delivered, %0d cycles from strobe, %0d mismatches",
                           frame.name, cycle - frame.strobe_cycle, mismatches));
            void'(expected_frames.pop_front());
            frames_checked++;
            clear_frame_state();
        end
    endtask

    // A core reset loses every frame in flight.
    always @(negedge rst_core_n) begin
        hold_pending = 1'b0;
        if (core_checks) begin
            frames_lost += expected_frames.size();
            if (expected_frames.size() > 0)
                note($sformatf("core reset drops %0d frames in flight, %0d beats of the first taken",
                               expected_frames.size(), beat_count));
            expected_frames.delete();
            clear_frame_state();
        end
    end

    always @(posedge clk_core) begin : map_monitor
        if (core_checks) begin
            if (!rst_core_n) begin
                if (map_valid !== 1'b0)
                    fail("map_valid not low during core reset");
            end else begin
                if ($isunknown(map_valid))
                    fail("map_valid unknown");
                if (hold_pending && (map_valid !== 1'b1 || map_data !== held_data ||
                                     map_gate !== held_gate || map_bin !== held_bin))
                    fail($sformatf("stalled beat changed: valid %b gate %0d bin %0d data %08h, held gate %0d bin %0d data %08h",
                                   map_valid, map_gate, map_bin, map_data, held_gate, held_bin, held_data));
                if (map_valid === 1'b1 && map_ready)
                    take_beat();
            end
        end
        hold_pending = core_checks && rst_core_n && map_valid === 1'b1 && !map_ready;
        held_data    = map_data;
        held_gate    = map_gate;
        held_bin     = map_bin;
    end

    task automatic drain(input int limit_cycles);
        int waited = 0;
        while ((expected_frames.size() > 0 || beat_count > 0) && waited < limit_cycles) begin
            @(posedge clk_core);
            waited++;
        end
        if (expected_frames.size() > 0 || beat_count > 0)
            fail($sformatf("%0d frames not delivered (%0d beats of the first)", expected_frames.size(), beat_count));
    endtask

    // ======================================================================
    // Register port
    // ======================================================================

    bit   bus_busy           = 1'b0;
    int   accesses_completed = 0;
    int   reg_timeout        = 4000;
    logic reg_ack_seen       = 1'b0;
    logic reg_req_seen       = 1'b0;
    logic [31:0] rdata_held;

    always @(posedge clk_reg) begin : reg_monitor
        if (reg_checks) begin
            if (!rst_reg_n) begin
                if (reg_ack !== 1'b0)
                    fail("reg_ack not low during register reset");
            end else begin
                if ($isunknown(reg_ack))
                    fail("reg_ack unknown");
                if (reg_ack === 1'b1 && reg_ack_seen !== 1'b1 && !reg_req_seen)
                    fail("reg_ack rose with no request");
                if (reg_ack === 1'b1 && reg_ack_seen === 1'b1 && reg_rdata !== rdata_held)
                    fail($sformatf("reg_rdata changed under reg_ack, %08h then %08h", rdata_held, reg_rdata));
            end
        end
        reg_ack_seen = rst_reg_n ? reg_ack : 1'b0;
        reg_req_seen = reg_req;
        rdata_held   = reg_rdata;
    end

    task automatic bus_acquire();
        while (bus_busy)
            @(posedge clk_reg);
        bus_busy = 1'b1;
    endtask

    task automatic bus_release();
        bus_busy = 1'b0;
    endtask

    // The master acts 1 ns after each clk_reg edge. Verilator lets a
    // nonblocking drive made on the edge itself reach the flops of that
    // same edge, so drives on the edge would race.
    task automatic reg_edge();
        @(posedge clk_reg);
        #1.0;
    endtask

    task automatic reg_raise(input bit write, input logic [7:0] address, input logic [31:0] data);
        reg_edge();
        reg_raise_now(write, address, data);
    endtask

    task automatic reg_raise_now(input bit write, input logic [7:0] address, input logic [31:0] data);
        reg_req   = 1'b1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
    endtask

    task automatic reg_wait_ack(output logic [31:0] data, output bit ok);
        int waited = 0;
        ok = 1'b1;
        do begin
            reg_edge();
            waited++;
        end while (reg_ack !== 1'b1 && waited < reg_timeout);
        data = reg_rdata;
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no reg_ack for address %02h", reg_addr));
            ok = 1'b0;
        end
    endtask

    task automatic reg_finish();
        int waited = 0;
        reg_req = 1'b0;
        do begin
            reg_edge();
            waited++;
        end while (reg_ack !== 1'b0 && waited < reg_timeout);
        if (reg_ack !== 1'b0)
            fail("reg_ack stuck high");
        accesses_completed++;
    endtask

    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
        bit ok;
        bus_acquire();
        reg_raise(write, address, wdata);
        reg_wait_ack(rdata, ok);
        if (ok)
            reg_finish();
        else
            reg_req = 1'b0;
        bus_release();
    endtask

    // Access raised at once, for the first cycle after a reset
    task automatic reg_read_now(input logic [7:0] address, output logic [31:0] rdata);
        bit ok;
        bus_acquire();
        reg_raise_now(1'b0, address, 32'd0);
        reg_wait_ack(rdata, ok);
        if (ok)
            reg_finish();
        else
            reg_req = 1'b0;
        bus_release();
    endtask

    task automatic reg_expect_now(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read_now(address, data);
        if (data !== expected)
            fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
    endtask

    task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
        reg_access(1'b0, address, 32'd0, data);
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read_word(address, data);
        if (data !== expected)
            fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
    endtask

    task automatic reg_expect_masked(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read_word(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    endtask

    task automatic clear_flags();
        reg_write_word(ADDR_FLAGS, 32'hF);
        reg_expect(ADDR_FLAGS, 32'h0, "flags after clear");
    endtask

    // ======================================================================
    // Background register traffic
    // ======================================================================

    // Reads and no-change writes while frames run. A read of CTRL, ID or
    // FLAGS checks its value, and a write of CTRL.RUN = 1 must leave the
    // running frame alone.
    bit traffic_on       = 1'b0;
    bit traffic_running  = 1'b1;

    task automatic traffic_access();
        logic [31:0] data;
        int          pick;
        pick = int'(next_random(rand_access) % 6);
        case (pick)
            0: begin
                reg_read_word(ADDR_ID, data);
                if (data !== id_value())
                    fail($sformatf("ID reads %08h while running", data));
            end
            1: begin
                reg_read_word(ADDR_CTRL, data);
                if (data !== {31'd0, traffic_running})
                    fail($sformatf("CTRL reads %08h, expected RUN = %0d", data, traffic_running));
            end
            2: begin
                reg_read_word(ADDR_FLAGS, data);
                if (data !== 32'h0)
                    fail($sformatf("FLAGS reads %08h while running", data));
            end
            3: if (traffic_running)
                   reg_write_word(ADDR_CTRL, 32'h1);
               else
                   reg_read_word(ADDR_ID, data);
            4: reg_read_word(ADDR_STATUS, data);
            default: reg_read_word(ADDR_FRAMES, data);
        endcase
    endtask

    initial begin : traffic
        forever begin
            @(posedge clk_reg);
            if (traffic_on) begin
                traffic_access();
                repeat (40 + int'(next_random(rand_access) % 80))
                    @(posedge clk_reg);
            end
        end
    end

    // ======================================================================
    // Common sequences
    // ======================================================================

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic configure(input int case_index);
        logic [31:0] data;
        reg_write_word(ADDR_RANGE_START, config_word(case_index, 0));
        reg_write_word(ADDR_SCALE, config_word(case_index, 1));
        for (int k = 0; k < 32; k++)
            reg_write_word(ADDR_PHASOR + k, config_word(case_index, 2 + k));
        reg_write_word(ADDR_CODE_ADDR, 32'h0);
        for (int w = 0; w < 256; w++)
            reg_write_word(ADDR_CODE_DATA, config_word(case_index, 34 + w) & 32'hFFFF);

        reg_expect_masked(ADDR_RANGE_START, 32'hFFFF_FFFF, config_word(case_index, 0) & RANGE_MASK, "RANGE_START after load");
        reg_expect_masked(ADDR_SCALE, 32'hFFFF_FFFF, config_word(case_index, 1) & SCALE_MASK, "SCALE after load");
        for (int k = 0; k < 32; k++)
            reg_expect_masked(ADDR_PHASOR + k, 32'hFFFF_FFFF, config_word(case_index, 2 + k) & PHASOR_MASK, "PHASOR after load");
        reg_expect(ADDR_CODE_ADDR, 32'h0, "CODE_ADDR after 256 code words");
        reg_read_word(ADDR_FLAGS, data);
        if (data & FLAG_CONFIG)
            fail($sformatf("configuration of %s rejected, FLAGS %08h", case_name(case_index), data));
    endtask

    // The start sequence takes at most 64 cycles from the serving of the
    // write, so 120 cycles after the reply the sequencer must wait.
    task automatic start_block();
        logic [31:0] data;
        reg_write_word(ADDR_CTRL, 32'h1);
        wait_core(120);
        reg_read_word(ADDR_STATUS, data);
        if (data[4:0] !== STATE_WAITING)
            fail($sformatf("STATUS %08h after start, expected WAITING only", data));
    endtask

    task automatic wait_idle(input string what);
        logic [31:0] data;
        int          polls = 0;
        do begin
            reg_read_word(ADDR_STATUS, data);
            polls++;
        end while (data[0] !== 1'b1 && polls < 600);
        if (data[0] !== 1'b1)
            fail($sformatf("%s: STATUS.IDLE never set, STATUS %08h", what, data));
        else if (data[4:0] !== STATE_IDLE)
            fail($sformatf("%s: STATUS %08h, expected IDLE only", what, data));
    endtask

    // Stop on the first clk_reg edge after the last pair of the frame.
    task automatic stop_after_last_pair();
        @(last_pair_driven);
        reg_write_word(ADDR_CTRL, 32'h0);
    endtask

    task automatic expect_counts(input logic [31:0] flags, input int delivered, input int dropped);
        reg_expect(ADDR_FLAGS, flags, "FLAGS at end");
        reg_expect(ADDR_FRAMES, {dropped[15:0], delivered[15:0]}, "FRAMES at end");
    endtask

    task automatic expect_reset_values(input string what);
        reg_expect(ADDR_ID, id_value(), what);
        reg_expect(ADDR_CTRL, 32'h0, what);
        reg_expect(ADDR_STATUS, 32'h1, what);
        reg_expect(ADDR_FLAGS, 32'h0, what);
        reg_expect(ADDR_RANGE_START, 32'h0, what);
        reg_expect(ADDR_SCALE, SCALE_RESET, what);
        reg_expect(ADDR_CODE_ADDR, 32'h0, what);
        reg_expect(ADDR_CODE_DATA, 32'h0, what);
        reg_expect(ADDR_FRAMES, 32'h0, what);
        for (int k = 0; k < 32; k++)
            reg_expect(ADDR_PHASOR + k, PHASOR_RESET, what);
    endtask

    // Complete accesses until the count has the parity asked for.
    task automatic accesses_to_parity(input int parity);
        while ((accesses_completed & 1) != parity)
            traffic_access();
    endtask

    task automatic traffic_until_pair(input int tag, input int pair, input int parity);
        while (stream_tag < tag || (stream_tag == tag && stream_pair < pair))
            traffic_access();
        accesses_to_parity(parity);
    endtask

    // ======================================================================
    // Run: workload
    // ======================================================================

    task automatic run_workload();
        load_case(CASE_TARGETS);
        configure(CASE_TARGETS);
        start_block();
        traffic_on = 1'b1;

        group_begin("workload frames");
        for (int f = 0; f < 3; f++) begin
            queue_frame(slot_of(CASE_TARGETS, f), 1'b1, GAP_NONE, $sformatf("targets/%0d", f));
            queue_idle(IDLE_CYCLES);
        end
        wait_stream();
        drain(20000);
        traffic_on = 1'b0;
        group_end();

        group_begin("workload figure");
        $display("FIGURE frame_cycles %0d", max_frame_cycles);
        if (frames_checked != 3)
            fail($sformatf("%0d frames checked, expected 3", frames_checked));
        if (max_frame_cycles > FRAME_PERIOD)
            fail($sformatf("frame_cycles %0d above %0d", max_frame_cycles, FRAME_PERIOD));
        group_end();

        group_begin("workload registers");
        expect_counts(32'h0, 3, 0);
        group_end();
    endtask

    // ======================================================================
    // Run: worst placement of idle cycles
    // ======================================================================

    task automatic run_worst();
        load_case(CASE_TARGETS);
        configure(CASE_TARGETS);
        start_block();
        traffic_on = 1'b1;

        group_begin("worst-placement frames");
        queue_frame(slot_of(CASE_TARGETS, 0), 1'b1, GAP_UNIFORM, "targets/0 uniform gaps");
        queue_frame(slot_of(CASE_TARGETS, 1), 1'b1, GAP_BURSTS, "targets/1 burst gaps");
        queue_frame(slot_of(CASE_TARGETS, 2), 1'b1, GAP_LAST_PULSE, "targets/2 gaps in pulse 31");
        queue_idle(100);
        wait_stream();
        drain(20000);
        traffic_on = 1'b0;
        if (frames_checked != 3)
            fail($sformatf("%0d frames checked, expected 3", frames_checked));
        group_end();

        group_begin("worst-placement strobe spacing");
        for (int k = 1; k < strobe_cycles.size(); k++)
            if (strobe_cycles[k] - strobe_cycles[k-1] != FRAME_PERIOD)
                fail($sformatf("strobes %0d cycles apart", strobe_cycles[k] - strobe_cycles[k-1]));
        group_end();

        group_begin("worst-placement registers");
        expect_counts(32'h0, 3, 0);
        group_end();
    endtask

    // ======================================================================
    // Run: map stalls
    // ======================================================================

    task automatic run_stalls();
        load_case(CASE_TARGETS);
        configure(CASE_TARGETS);
        start_block();
        traffic_on = 1'b1;
        ready_mode = READY_RANDOM;

        group_begin("stalled map frames");
        queue_frame(slot_of(CASE_TARGETS, 0), 1'b1, GAP_NONE, "targets/0");
        queue_frame(slot_of(CASE_TARGETS, 1), 1'b1, GAP_NONE, "targets/1");
        queue_idle(IDLE_CYCLES);
        wait_stream();
        drain(20000);
        traffic_on = 1'b0;
        if (frames_checked != 2)
            fail($sformatf("%0d frames checked, expected 2", frames_checked));
        group_end();

        group_begin("stalled map registers");
        expect_counts(32'h0, 2, 0);
        group_end();
    endtask

    // ======================================================================
    // Run: overrun
    // ======================================================================

    task automatic run_overrun();
        int dropped_tag;
        load_case(CASE_TARGETS);
        configure(CASE_TARGETS);
        start_block();

        group_begin("overrun frames");
        queue_frame(slot_of(CASE_TARGETS, 0), 1'b1, GAP_NONE, "targets/0");
        queue_idle(IDLE_CYCLES);
        dropped_tag = next_tag;
        queue_frame(slot_of(CASE_TARGETS, 1), 1'b0, GAP_NONE, "targets/1 dropped");
        queue_idle(IDLE_CYCLES);
        queue_frame(slot_of(CASE_TARGETS, 2), 1'b1, GAP_NONE, "targets/2");
        queue_idle(100);

        // Hold the sink from the 40th beat of frame 0 until pulse 4 of the
        // next frame, well past the point where its pulse 1 is derotated.
        wait (expected_frames.size() > 0 && beat_count >= 40);
        ready_mode = READY_LOW;
        note("map stalled");
        wait (stream_tag == dropped_tag && stream_pair >= 4 * PULSE_PAIRS);
        ready_mode = READY_HIGH;
        note("map released");

        wait_stream();
        drain(20000);
        if (frames_checked != 2)
            fail($sformatf("%0d frames checked, expected 2", frames_checked));
        group_end();

        group_begin("overrun registers");
        expect_counts(FLAG_OVERRUN, 2, 1);
        reg_write_word(ADDR_FLAGS, FLAG_OVERRUN);
        reg_expect(ADDR_FLAGS, 32'h0, "FLAGS.OVERRUN after clear");
        group_end();
    endtask

    // ======================================================================
    // Run: overrun deadline
    // ======================================================================

    // The release of the map is counted in cycles from the one in which the
    // last pair of the first frame is taken. The last release that keeps the
    // second frame has been seen at 1,481 at 40 gates and 1,002 at 48, and
    // the first that drops it at 1,482 to 1,486 and 1,003 to 1,008. Each
    // window leaves seven or more points on either side of those.
    localparam int DEADLINE_POINTS = 20;

    function automatic int deadline_first_delay();
        case (gates)
            40:      return 1474;
            48:      return 995;
            default: return -1;
        endcase
    endfunction

    // Frames 0 and 1 of the targets case differ at every gate, so a
    // transform input of the second frame left over from the first one
    // changes its map. Each point sends two whole frames, about 1.1 ms, so
    // the sweep gives the watchdog 1.5 ms a point from where it starts.
    // Counts are judged against FRAMES as the sweep finds it, since the
    // overrun run leaves its own counts behind.
    task automatic overrun_deadline_sweep();
        logic [31:0] data;
        longint      last_pair;
        int          first_delay;
        int          delay;
        int          second_tag;
        int          checked_before;
        int          base_delivered;
        int          base_dropped;
        bit          dropped;
        string       outcome;
        int          delivered     = 0;
        int          dropped_total = 0;
        int          kept_points   = 0;
        int          first_dropped = -1;

        first_delay = deadline_first_delay();
        if (first_delay < 0) begin
            fail($sformatf("no release window for %0d gates", gates));
            finish_run();
        end
        watchdog_ns = $realtime + DEADLINE_POINTS * 1_500_000.0;

        group_begin("counts before the deadline sweep");
        reg_expect(ADDR_FLAGS, 32'h0, "FLAGS before the deadline sweep");
        reg_read_word(ADDR_FRAMES, data);
        base_delivered = data[15:0];
        base_dropped   = data[31:16];
        note($sformatf("FRAMES %08h at the start of the sweep", data));
        group_end();

        for (int point = 0; point < DEADLINE_POINTS; point++) begin
            delay          = first_delay + point;
            checked_before = frames_checked;
            group_begin($sformatf("release at last pair + %0d", delay));

            // Map held from before the first beat, frames back to back
            ready_mode = READY_LOW;
            queue_frame(slot_of(CASE_TARGETS, 0), 1'b1, GAP_NONE, $sformatf("targets/0, release %0d", delay));
            second_tag = next_tag;
            queue_frame(slot_of(CASE_TARGETS, 1), 1'b1, GAP_NONE, $sformatf("targets/1, release %0d", delay));

            wait (stream_tag == second_tag);
            last_pair = strobe_cycles[$] - 1;
            if (strobe_cycles[$] - strobe_cycles[$ - 1] != PAIRS)
                fail($sformatf("frame strobes %0d cycles apart, expected %0d", strobe_cycles[$] - strobe_cycles[$ - 1], PAIRS));
            ready_cycle = last_pair + delay;
            ready_mode  = READY_FROM;

            // Pulse 1 is derotated early in pulse 2, so the outcome is
            // settled by pulse 4.
            wait (stream_tag == second_tag && stream_pair >= 4 * PULSE_PAIRS);
            reg_read_word(ADDR_FLAGS, data);
            dropped = (data & FLAG_OVERRUN) != 0;
            wait_stream();

            // A kept frame's last beat leaves about 2.1 cycles a beat after
            // its last pair, so twice that with no beat shows the drop whole.
            if (dropped) begin
                if (expected_frames.size() == 0 || expected_frames[$].tag != second_tag)
                    fail("record of the second frame missing");
                else
                    void'(expected_frames.pop_back());
                wait_core(4 * beats);
            end
            drain(20000);

            if (frames_checked - checked_before != (dropped ? 1 : 2))
                fail($sformatf("%0d frames checked, expected %0d", frames_checked - checked_before, dropped ? 1 : 2));
            delivered     += dropped ? 1 : 2;
            dropped_total += dropped;
            expect_counts(dropped ? FLAG_OVERRUN : 32'h0, base_delivered + delivered, base_dropped + dropped_total);
            if (dropped)
                clear_flags();

            if (dropped && first_dropped < 0)
                first_dropped = delay;
            if (!dropped) begin
                kept_points++;
                if (first_dropped >= 0)
                    fail($sformatf("second frame kept at %0d after a drop at %0d", delay, first_dropped));
            end
            outcome = dropped ? "dropped" : "kept";
            note($sformatf("release at last pair + %0d: second frame %s", delay, outcome));
            group_end();
        end

        // A window that misses the deadline would pass without testing it.
        group_begin("overrun deadline inside the window");
        note($sformatf("releases %0d to %0d: %0d kept, %0d dropped, first drop at %0d",
                       first_delay, first_delay + DEADLINE_POINTS - 1, kept_points, DEADLINE_POINTS - kept_points, first_dropped));
        if (kept_points == 0 || kept_points == DEADLINE_POINTS)
            fail($sformatf("releases %0d to %0d do not straddle the overrun deadline", first_delay, first_delay + DEADLINE_POINTS - 1));
        group_end();
    endtask

    task automatic run_overrun_deadline();
        load_case(CASE_TARGETS);
        configure(CASE_TARGETS);
        start_block();
        overrun_deadline_sweep();
    endtask

    // The overrun run ends with the block running and the targets
    // configuration loaded, so a stop and a new start are enough.
    task automatic run_overrun_with_deadline();
        run_overrun();

        group_begin("stop before the deadline sweep");
        reg_write_word(ADDR_CTRL, 32'h0);
        wait_idle("stop before the deadline sweep");
        group_end();

        start_block();
        overrun_deadline_sweep();
    endtask

    // ======================================================================
    // Reset sweeps across the register crossing
    // ======================================================================

    localparam int  SWEEP_REGISTERS = 3;
    localparam real CORE_RESET_NS   = 57.7;
    localparam real REG_RESET_NS    = 47.3;

    function automatic logic [7:0] sweep_address(input int index);
        case (index % SWEEP_REGISTERS)
            0:       return ADDR_RANGE_START;
            1:       return ADDR_SCALE;
            default: return ADDR_PHASOR + 8'd19;
        endcase
    endfunction

    function automatic logic [31:0] sweep_reset_value(input int index);
        case (index % SWEEP_REGISTERS)
            0:       return 32'h0;
            1:       return SCALE_RESET;
            default: return PHASOR_RESET;
        endcase
    endfunction

    // Two patterns per register, each far from the other and from the reset
    // value, so that bits mixed from two accesses cannot pass.
    function automatic logic [31:0] sweep_pattern(input int index, input bit second);
        case (index % SWEEP_REGISTERS)
            0:       return second ? 32'h0000_05A3 : 32'h0000_0A5C;
            1:       return second ? 32'h0000_0A03 : 32'h0000_150A;
            default: return second ? phasor_pattern(19) : ~phasor_pattern(19) & PHASOR_MASK;
        endcase
    endfunction

    int core_reset_phase = 0;
    int core_reset_edges = 0;

    // clk_reg edges since rst_core_n fell
    always @(posedge clk_reg)
        core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;

    // Core reset at a delay after reg_req rises. Phase 0, 1 or 2 tells
    // whether reg_ack was seen before, during or after the reset.
    task automatic access_across_core_reset(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                            input real delay, output logic [31:0] rdata, output int phase, output int edges);
        logic [31:0] data;
        int          phase_seen;
        int          edges_seen;
        bit          ok;
        bus_acquire();
        reg_raise(write, address, wdata);
        core_reset_phase = 0;
        fork
            begin
                #(delay);
                rst_core_n       = 1'b0;
                core_reset_phase = 1;
                #(CORE_RESET_NS);
                rst_core_n       = 1'b1;
                core_reset_phase = 2;
            end
            begin
                reg_wait_ack(data, ok);
                phase_seen = core_reset_phase;
                edges_seen = core_reset_edges;
                if (ok)
                    reg_finish();
                else
                    reg_req = 1'b0;
            end
        join
        bus_release();
        rdata = data;
        phase = phase_seen;
        edges = edges_seen;
    endtask

    // An answer given before the reset may still be in the two-flop
    // acknowledge synchronizer and reaches reg_ack by the second clk_reg
    // edge of the reset. A later reg_ack inside the reset answers a request
    // that the reset should have held. The reset lasts longer than two
    // clk_reg periods, so reg_ack after the release always comes from a
    // serve after the reset. With offset zero or above, clk_reg is first
    // moved to rise that long after clk_core, on the edge before reg_req.
    task automatic core_reset_point(input bit write, input int index, input real delay, input real offset,
                                    output int phase);
        logic [31:0] data;
        logic [31:0] expected;
        logic [7:0]  address;
        string       what;
        int          edges;
        string       when [0:2] = '{"before", "during", "after"};
        string       access     = write ? "write" : "read";
        string       result     = write ? "reads back" : "returns";

        address = sweep_address(index);
        what    = $sformatf("%s of %02h, core reset %.1f ns after reg_req", access, address, delay);
        if (offset >= 0.0)
            what = $sformatf("%s, clk_reg %.2f ns after clk_core", what, offset);

        if (!write)
            reg_write_word(address, sweep_pattern(index, 1'b0));
        if (offset >= 0.0)
            align_reg_clock(offset);
        access_across_core_reset(write, address, sweep_pattern(index, 1'b0), delay, data, phase, edges);
        if (phase == 1 && edges > 2)
            fail($sformatf("%s: reg_ack rose on clk_reg edge %0d of the reset", what, edges));

        // Served before the reset: a write is lost and a read returns
        // the old value. Served after it: the reverse.
        if (write) begin
            expected = (phase == 2) ? sweep_pattern(index, 1'b0) : sweep_reset_value(index);
            reg_read_word(address, data);
        end else
            expected = (phase == 2) ? sweep_reset_value(index) : sweep_pattern(index, 1'b0);
        if (data !== expected)
            fail($sformatf("%s: %s %08h with reg_ack %s the reset, expected %08h",
                           what, result, data, when[phase], expected));
        if (!write)
            reg_expect(address, sweep_reset_value(index), {what, ", register after the reset"});
    endtask

    task automatic sweep_core_reset(input bit write, input real step, input int points);
        int    phase;
        int    seen [0:2] = '{0, 0, 0};
        string access     = write ? "write" : "read";

        for (int i = 0; i < points; i++) begin
            core_reset_point(write, i, 0.6 + step * i, -1.0, phase);
            seen[phase]++;
        end
        note($sformatf("core reset sweep of %0d %ss: reg_ack before %0d, during %0d, after %0d",
                       points, access, seen[0], seen[1], seen[2]));
    endtask

    // The free-running clocks meet the serve of an access at a few phases
    // only. Here clk_reg is placed at each of the offsets across one core
    // period before every access, and the delays cover the core's serve and
    // the first acknowledge edges. Writes and reads alternate.
    task automatic sweep_core_reset_phases(input int offsets, input real first, input int points);
        real offset;
        int  phase;
        int  errors_before;
        int  seen [0:2]   = '{0, 0, 0};
        int  failing      = 0;

        for (int k = 0; k < offsets; k++) begin
            offset        = period_ns * (k + 0.5) / offsets;
            errors_before = errors;
            for (int i = 0; i < points; i++) begin
                core_reset_point(i[0] == 1'b0, i, first + i, offset, phase);
                seen[phase]++;
            end
            if (errors != errors_before)
                failing++;
        end
        note($sformatf("core reset sweep of %0d accesses at %0d clk_reg offsets: reg_ack before %0d, during %0d, after %0d, offsets failing %0d",
                       offsets * points, offsets, seen[0], seen[1], seen[2], failing));
    endtask

    // Register reset at a delay after reg_req rises. An access still
    // unanswered at the reset is abandoned, or held through it and then
    // served as a new access.
    task automatic access_across_register_reset(input bit write, input bit hold, input logic [7:0] address,
                                                input logic [31:0] wdata, input real delay,
                                                output logic [31:0] rdata, output bit answered);
        logic [31:0] data;
        bit          seen;
        bit          ok;
        int          waited;
        seen   = 1'b0;
        data   = 32'd0;
        waited = 0;
        bus_acquire();
        reg_raise(write, address, wdata);
        fork
            begin
                #(delay);
                rst_reg_n = 1'b0;
                #(REG_RESET_NS);
                rst_reg_n = 1'b1;
            end
            begin
                do begin
                    reg_edge();
                    waited++;
                end while (reg_ack !== 1'b1 && rst_reg_n && waited < reg_timeout);
                if (reg_ack === 1'b1 && rst_reg_n) begin
                    seen = 1'b1;
                    data = reg_rdata;
                    reg_finish();
                end else if (!hold)
                    reg_req = 1'b0;
            end
        join
        if (!seen && hold) begin
            reg_wait_ack(data, ok);
            if (ok)
                reg_finish();
            else
                reg_req = 1'b0;
        end
        bus_release();
        rdata    = data;
        answered = seen;
    endtask

    task automatic sweep_register_reset(input bit write, input real step, input int points);
        logic [31:0] value [0:SWEEP_REGISTERS-1];
        logic [31:0] data;
        logic [31:0] written;
        logic [7:0]  address;
        string       what;
        real         delay;
        bit          hold;
        bit          answered;
        int          target;
        int          other;
        int          count_answered = 0;
        int          count_held     = 0;
        int          count_applied  = 0;
        int          count_dropped  = 0;
        string       access         = write ? "write" : "read";
        string       manner;

        // Known starting values
        for (int r = 0; r < SWEEP_REGISTERS; r++) begin
            value[r] = sweep_pattern(r, 1'b0);
            reg_write_word(sweep_address(r), value[r]);
        end

        for (int i = 0; i < 2 * points; i++) begin
            delay   = 0.6 + step * (i / 2);
            hold    = i[0];
            target  = (i / 2) % SWEEP_REGISTERS;
            other   = (target + 1) % SWEEP_REGISTERS;
            address = sweep_address(target);
            written = (value[target] === sweep_pattern(target, 1'b0)) ? sweep_pattern(target, 1'b1) : sweep_pattern(target, 1'b0);
            manner  = hold ? "held" : "abandoned";
            what    = $sformatf("%s %s of %02h, register reset %.1f ns after reg_req", manner, access, address, delay);

            access_across_register_reset(write, hold, address, written, delay, data, answered);
            if (!write && (answered || hold) && data !== value[target])
                fail($sformatf("%s: returns %08h, expected %08h", what, data, value[target]));

            // A held access is the first after the reset, else a read of
            // another register is.
            if (!hold)
                reg_expect_now(sweep_address(other), value[other], {what, ", first access after the reset"});

            reg_read_word(address, data);
            if (!write) begin
                if (data !== value[target])
                    fail($sformatf("%s: register reads %08h, expected %08h", what, data, value[target]));
            end else if (answered || hold) begin
                if (data !== written)
                    fail($sformatf("%s: reads back %08h, expected %08h", what, data, written));
            end else if (data !== written && data !== value[target])
                fail($sformatf("%s: reads back %08h, expected %08h or %08h", what, data, value[target], written));

            // Tally
            if (answered)
                count_answered++;
            else if (hold)
                count_held++;
            else if (write && data === written)
                count_applied++;
            else
                count_dropped++;
            if (write && data === written)
                value[target] = written;
        end
        reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after the register reset sweep");
        note($sformatf("register reset sweep of %0d %ss: answered %0d, held %0d, abandoned and applied %0d, abandoned %0d",
                       2 * points, access, count_answered, count_held, count_applied, count_dropped));
    endtask

    // ======================================================================
    // Run: core reset in mid-traffic
    // ======================================================================

    task automatic core_reset_with_request(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                           input logic [31:0] expected, input int hold_cycles, input string what);
        logic [31:0] data;
        bit          ok;
        bus_acquire();
        reg_raise(write, address, wdata);
        #2.0;
        rst_core_n = 1'b0;
        note($sformatf("core reset with request in flight after %0d accesses", accesses_completed));
        repeat (hold_cycles) begin
            reg_edge();
            if (reg_ack !== 1'b0)
                fail($sformatf("%s: request answered during core reset", what));
        end
        #7.3;
        rst_core_n = 1'b1;
        reg_wait_ack(data, ok);
        if (ok) begin
            if (!write && data !== expected)
                fail($sformatf("%s: read %08h after core reset, expected %08h", what, data, expected));
            reg_finish();
        end
        bus_release();
    endtask

    task automatic run_reset_core();
        int reset_tag;
        load_case(CASE_TARGETS);
        configure(CASE_TARGETS);
        start_block();

        queue_frame(slot_of(CASE_TARGETS, 0), 1'b1, GAP_NONE, "targets/0");
        reset_tag = next_tag;
        queue_frame(slot_of(CASE_TARGETS, 1), 1'b0, GAP_NONE, "targets/1 lost");

        // Odd count, read in flight, frame 0 still leaving the map
        group_begin("core reset, odd count, read");
        traffic_until_pair(reset_tag, 1600, 1);
        if (beat_count == 0)
            note("frame 0 not on the map at the reset");
        core_reset_with_request(1'b0, ADDR_RANGE_START, 32'h0, 32'h0, 40, "odd count");
        traffic_running = 1'b0;
        expect_reset_values("reset value after core reset");
        group_end();

        // Even count, write in flight
        group_begin("core reset, even count, write");
        accesses_to_parity(0);
        core_reset_with_request(1'b1, ADDR_RANGE_START, 32'h0000_0ABC, 32'h0, 25, "even count");
        reg_expect(ADDR_RANGE_START, 32'h0000_0ABC, "write held across core reset");
        group_end();

        // No request, then an access on the first edge after the release
        group_begin("core reset, access right after");
        @(posedge clk_reg);
        #4.0;
        rst_core_n = 1'b0;
        repeat (12) @(posedge clk_reg);
        #6.1;
        rst_core_n = 1'b1;
        reg_expect_now(ADDR_SCALE, SCALE_RESET, "first access after core reset");
        reg_expect(ADDR_RANGE_START, 32'h0, "RANGE_START after third core reset");
        stream_cut = 1'b1;
        wait_stream();
        group_end();

        group_begin("core reset sweep, writes");
        sweep_core_reset(1'b1, 1.0, 251);
        group_end();

        group_begin("core reset sweep, reads");
        sweep_core_reset(1'b0, 1.0, 251);
        group_end();

        group_begin("core reset sweep, clk_reg offsets");
        sweep_core_reset_phases(16, 30.6, 33);
        group_end();

        // Code reload and a new frame
        group_begin("core reset, frame after reload");
        configure(CASE_TARGETS);
        start_block();
        queue_frame(slot_of(CASE_TARGETS, 2), 1'b1, GAP_NONE, "targets/2 after reset");
        queue_idle(100);
        wait_stream();
        drain(20000);
        if (frames_checked != 1)
            fail($sformatf("%0d frames checked after the resets, expected 1", frames_checked));
        expect_counts(32'h0, 1, 0);
        group_end();
    endtask

    // ======================================================================
    // Run: register reset in mid-traffic
    // ======================================================================

    task automatic reg_reset_pulse(input int hold_cycles);
        repeat (hold_cycles) @(posedge clk_reg);
        #7.0;
        rst_reg_n = 1'b1;
    endtask

    task automatic run_reset_reg();
        int          frame_tag;
        logic [31:0] data;
        logic [31:0] code_address;
        bit          ok;
        load_case(CASE_TARGETS);
        configure(CASE_TARGETS);
        start_block();

        frame_tag = next_tag;
        queue_frame(slot_of(CASE_TARGETS, 0), 1'b1, GAP_NONE, "targets/0");
        queue_idle(IDLE_CYCLES);

        // Odd count, read abandoned before the core can take it
        group_begin("register reset, odd count");
        traffic_until_pair(frame_tag, 8000, 1);
        bus_acquire();
        reg_raise(1'b0, ADDR_FRAMES, 32'h0);
        #5.0;
        rst_reg_n = 1'b0;
        note($sformatf("register reset with request in flight after %0d accesses", accesses_completed));
        reg_edge();
        reg_req = 1'b0;
        reg_reset_pulse(20);
        bus_release();
        reg_expect_now(ADDR_RANGE_START, config_word(CASE_TARGETS, 0) & RANGE_MASK, "first access after register reset");
        reg_expect(ADDR_CTRL, 32'h1, "CTRL after register reset");
        group_end();

        // Even count, request probably taken by the core and held high
        // through the reset, so it is served again as a new access
        group_begin("register reset, even count");
        traffic_until_pair(frame_tag, 30000, 0);
        bus_acquire();
        reg_raise(1'b0, ADDR_ID, 32'h0);
        repeat (2) @(posedge clk_reg);
        #4.0;
        if (reg_ack !== 1'b0)
            note("acknowledge already back before the register reset");
        rst_reg_n = 1'b0;
        note($sformatf("register reset with request held after %0d accesses", accesses_completed));
        reg_reset_pulse(20);
        reg_wait_ack(data, ok);
        if (ok) begin
            if (data !== id_value())
                fail($sformatf("held request served with %08h, expected ID", data));
            reg_finish();
        end
        bus_release();
        group_end();

        // Odd count, no-change write in flight while frame 0 leaves the map
        group_begin("register reset during readout");
        wait (expected_frames.size() > 0 && beat_count >= 200);
        accesses_to_parity(1);
        bus_acquire();
        reg_raise(1'b1, ADDR_CTRL, 32'h1);
        repeat (2) @(posedge clk_reg);
        #3.0;
        rst_reg_n = 1'b0;
        note($sformatf("register reset at beat %0d of the frame", beat_count));
        reg_edge();
        reg_req = 1'b0;
        reg_reset_pulse(15);
        bus_release();
        reg_expect_now(ADDR_FLAGS, 32'h0, "FLAGS after register reset during readout");
        wait_stream();
        drain(20000);
        if (frames_checked != 1)
            fail($sformatf("%0d frames checked, expected 1", frames_checked));
        expect_counts(32'h0, 1, 0);
        group_end();

        // A stale or repeated access would move CODE_ADDR once more.
        group_begin("register reset, no phantom access");
        reg_write_word(ADDR_CTRL, 32'h0);
        traffic_running = 1'b0;
        wait_idle("stop before code writes");
        reg_write_word(ADDR_CODE_ADDR, 32'h10);
        accesses_to_parity(0);
        reg_write_word(ADDR_CODE_DATA, 32'h1234);
        note($sformatf("register reset after a write, %0d accesses", accesses_completed));
        @(posedge clk_reg);
        #5.0;
        rst_reg_n = 1'b0;
        reg_reset_pulse(10);
        reg_expect_now(ADDR_CODE_ADDR, 32'h11, "CODE_ADDR after reset with odd count");
        accesses_to_parity(1);
        reg_write_word(ADDR_CODE_DATA, 32'h4321);
        note($sformatf("register reset after a write, %0d accesses", accesses_completed));
        @(posedge clk_reg);
        #5.0;
        rst_reg_n = 1'b0;
        reg_reset_pulse(10);
        reg_expect_now(ADDR_CODE_ADDR, 32'h12, "CODE_ADDR after reset with even count");

        // Write in flight and abandoned: served once or not at all
        bus_acquire();
        reg_raise(1'b1, ADDR_CODE_DATA, 32'h5678);
        repeat (2) @(posedge clk_reg);
        #4.0;
        rst_reg_n = 1'b0;
        reg_edge();
        reg_req = 1'b0;
        reg_reset_pulse(10);
        bus_release();
        reg_read_word(ADDR_CODE_ADDR, code_address);
        if (code_address !== 32'h12 && code_address !== 32'h13)
            fail($sformatf("CODE_ADDR %08h after an abandoned write, expected 12 or 13", code_address));

        // Write raised just before the reset and held: served exactly once
        bus_acquire();
        reg_raise(1'b1, ADDR_CODE_DATA, 32'h9ABC);
        #3.0;
        rst_reg_n = 1'b0;
        reg_reset_pulse(10);
        reg_wait_ack(data, ok);
        if (ok)
            reg_finish();
        bus_release();
        reg_expect(ADDR_CODE_ADDR, code_address + 1, "CODE_ADDR after a held write");
        group_end();

        group_begin("register reset sweep, writes");
        sweep_register_reset(1'b1, 2.0, 126);
        group_end();

        group_begin("register reset sweep, reads");
        sweep_register_reset(1'b0, 2.0, 126);
        group_end();
    endtask

    // ======================================================================
    // Run: configuration while busy
    // ======================================================================

    task automatic run_config();
        logic [31:0] data;
        load_case(CASE_TARGETS);
        load_case(CASE_WRAP);
        configure(CASE_TARGETS);
        start_block();

        group_begin("config writes while running");
        reg_write_word(ADDR_SCALE, config_word(CASE_WRAP, 1));
        reg_expect_masked(ADDR_SCALE, 32'hFFFF_FFFF, config_word(CASE_TARGETS, 1) & SCALE_MASK, "SCALE written while running");
        reg_expect(ADDR_FLAGS, FLAG_CONFIG, "FLAGS after SCALE write while running");
        clear_flags();
        reg_write_word(ADDR_RANGE_START, config_word(CASE_WRAP, 0));
        reg_write_word(ADDR_PHASOR + 5, config_word(CASE_WRAP, 7));
        reg_write_word(ADDR_CODE_ADDR, 32'h40);
        reg_write_word(ADDR_CODE_DATA, 32'hFFFF);
        reg_expect_masked(ADDR_RANGE_START, 32'hFFFF_FFFF, config_word(CASE_TARGETS, 0) & RANGE_MASK, "RANGE_START written while running");
        reg_expect_masked(ADDR_PHASOR + 5, 32'hFFFF_FFFF, config_word(CASE_TARGETS, 7) & PHASOR_MASK, "PHASOR[5] written while running");
        reg_expect(ADDR_CODE_ADDR, 32'h0, "CODE_ADDR after writes while running");
        reg_expect(ADDR_FLAGS, FLAG_CONFIG, "FLAGS after writes while running");
        clear_flags();
        group_end();

        // Stop after the last pair with the sink stalled, then try to
        // change the phasors and scale under the frame in flight.
        group_begin("config writes after stop (DR-4)");
        ready_mode = READY_LOW;
        queue_frame(slot_of(CASE_TARGETS, 0), 1'b1, GAP_NONE, "targets/0 stopped");
        stop_after_last_pair();
        for (int k = 0; k < 32; k++)
            reg_write_word(ADDR_PHASOR + k, config_word(CASE_WRAP, 2 + k));
        reg_write_word(ADDR_SCALE, config_word(CASE_WRAP, 1));
        reg_write_word(ADDR_RANGE_START, config_word(CASE_WRAP, 0));
        reg_read_word(ADDR_STATUS, data);
        if (data[0] !== 1'b0 || data[4] !== 1'b1)
            fail($sformatf("STATUS %08h with a frame held at the map, expected BACK_BUSY and not IDLE", data));
        reg_expect(ADDR_FLAGS, FLAG_CONFIG, "FLAGS after writes behind a stop");
        for (int k = 0; k < 32; k++)
            reg_expect_masked(ADDR_PHASOR + k, 32'hFFFF_FFFF, config_word(CASE_TARGETS, 2 + k) & PHASOR_MASK, "PHASOR written while busy");
        reg_expect_masked(ADDR_SCALE, 32'hFFFF_FFFF, config_word(CASE_TARGETS, 1) & SCALE_MASK, "SCALE written while busy");
        ready_mode = READY_HIGH;
        drain(20000);
        if (frames_checked != 1)
            fail("frame held at the stop not delivered");
        wait_idle("after the held frame");
        clear_flags();
        group_end();

        group_begin("config applied when idle");
        configure(CASE_WRAP);
        start_block();
        queue_frame(slot_of(CASE_WRAP, 0), 1'b1, GAP_NONE, "wrap/0");
        queue_idle(100);
        wait_stream();
        drain(20000);
        if (frames_checked != 2)
            fail($sformatf("%0d frames checked, expected 2", frames_checked));
        expect_counts(32'h0, 2, 0);
        group_end();

        // Everything but the last beat is taken, so that the beat on the
        // map is all that keeps the block from being idle.
        group_begin("config with one beat offered");
        ready_mode = READY_LOW;
        queue_frame(slot_of(CASE_WRAP, 1), 1'b1, GAP_NONE, "wrap/1 last beat held");
        stop_after_last_pair();
        ready_credit = beats - 1;
        ready_mode   = READY_COUNT;
        wait (beat_count == beats - 1);
        wait_core(300);
        if (map_valid !== 1'b1 || beat_count != beats - 1)
            fail($sformatf("map_valid %b after %0d beats, expected the last beat offered", map_valid, beat_count));
        reg_read_word(ADDR_STATUS, data);
        if (data[4:0] !== 5'b10000)
            fail($sformatf("STATUS %08h with the last beat offered, expected BACK_BUSY only", data));
        reg_write_word(ADDR_RANGE_START, 32'h0000_0123);
        reg_expect_masked(ADDR_RANGE_START, 32'hFFFF_FFFF, config_word(CASE_WRAP, 0) & RANGE_MASK, "RANGE_START written with the last beat offered");
        reg_expect(ADDR_FLAGS, FLAG_CONFIG, "FLAGS after a write with the last beat offered");
        clear_flags();
        if (map_valid !== 1'b1)
            fail("last beat withdrawn before it was taken");
        ready_mode = READY_HIGH;
        drain(100);
        wait_idle("after the last beat");
        reg_write_word(ADDR_RANGE_START, 32'h0000_0123);
        reg_expect(ADDR_RANGE_START, 32'h0000_0123, "RANGE_START written once the map is empty");
        expect_counts(32'h0, 3, 0);
        group_end();
    endtask

    // ======================================================================
    // Run: strobe errors
    // ======================================================================

    // BACK_BUSY is left out, since the frame before may still be leaving.
    task automatic expect_abort(input logic [31:0] flags, input string what);
        reg_expect(ADDR_FLAGS, flags, what);
        clear_flags();
        reg_expect_masked(ADDR_STATUS, 32'hF, {27'd0, STATE_WAITING}, {what, ", sequencer state"});
    endtask

    // An access raised on the first clk_reg edge after the alignment, with
    // a pulse strobe on pair 4 of the open frame driven from core edge
    // step + 1 after reg_req. The strobe aborts the frame and sets
    // FLAGS.SYNC in a core cycle that moves by one with each step.
    task automatic access_against_abort(input bit write, input real offset, input int step, output logic [31:0] rdata);
        bit ok;
        queue_fault(slot_of(CASE_TARGETS, 0), FAULT_NONE, 0, 0, 3, "frame held open");
        wait_stream();
        wait_core(4);
        align_reg_clock(offset);
        bus_acquire();
        reg_raise(write, write ? ADDR_FLAGS : ADDR_STATUS, FLAG_SYNC);
        strike_cycle = cycle + step;
        reg_wait_ack(rdata, ok);
        if (ok)
            reg_finish();
        else
            reg_req = 1'b0;
        bus_release();
        wait_core(70);
    endtask

    // For each step a STATUS read and a FLAGS clear are raised at the same
    // phase and time against the abort, so both are served in the same core
    // cycle. The read shows OPEN when it is served no later than the abort,
    // and then SYNC must survive the clear, the step where the read first
    // shows OPEN being the one in which clear and event share a cycle.
    // Before that step the event comes first and the clear removes it.
    task automatic sweep_flag_clear(input real offset, input int steps);
        logic [31:0] data;
        bit          open_seen [0:15];
        bit          kept      [0:15];
        int          first_open;
        string       what;
        string       outcome;

        for (int step = 0; step < steps; step++) begin
            access_against_abort(1'b0, offset, step, data);
            open_seen[step] = data[3];
            reg_read_word(ADDR_FLAGS, data);
            if (data !== FLAG_SYNC)
                fail($sformatf("FLAGS %08h after the abort of step %0d, expected SYNC alone", data, step));
            reg_write_word(ADDR_FLAGS, 32'hF);

            access_against_abort(1'b1, offset, step, data);
            reg_read_word(ADDR_FLAGS, data);
            kept[step] = data[1];
            if ((data & ~FLAG_SYNC) !== 32'h0)
                fail($sformatf("FLAGS %08h after the clear of step %0d, expected SYNC or nothing", data, step));
            reg_write_word(ADDR_FLAGS, 32'hF);
        end

        first_open = -1;
        for (int step = 0; step < steps; step++)
            if (open_seen[step] && first_open < 0)
                first_open = step;
        what = $sformatf("clear against abort, clk_reg %.2f ns after clk_core", offset);
        if (first_open <= 0) begin
            fail($sformatf("%s: the steps do not straddle the serve cycle (first OPEN at step %0d)", what, first_open));
            return;
        end
        for (int step = 0; step < steps; step++) begin
            if (open_seen[step] != (step >= first_open))
                fail($sformatf("%s: STATUS.OPEN %0d at step %0d, not monotonic", what, open_seen[step], step));
            if (kept[step] != open_seen[step]) begin
                if (step == first_open)
                    fail($sformatf("%s: SYNC cleared though its event fell in the cycle of the clear (step %0d)", what, step));
                else if (kept[step])
                    fail($sformatf("%s: SYNC kept though the clear came after its event (step %0d)", what, step));
                else
                    fail($sformatf("%s: SYNC cleared though the clear came before its event (step %0d)", what, step));
            end
        end
        outcome = kept[first_open] ? "kept" : "cleared";
        note($sformatf("%s: event in the cycle of the clear at step %0d of %0d, SYNC %s there",
                       what, first_open, steps, outcome));
    endtask

    task automatic run_sync();
        logic [31:0] data;
        real         flag_offsets [0:3] = '{0.6, 2.9, 5.4, 7.7};
        load_case(CASE_TARGETS);
        configure(CASE_TARGETS);

        // Frame strobes on every cycle around the start cover the first
        // cycles of priming whatever the crossing delay.
        group_begin("frame strobe during priming");
        flood = 1'b1;
        reg_write_word(ADDR_CTRL, 32'h1);
        flood = 1'b0;
        wait_core(150);
        reg_read_word(ADDR_FLAGS, data);
        if (!(data & FLAG_PRIME))
            fail($sformatf("FLAGS %08h after strobes during priming, PRIME not set", data));
        clear_flags();
        reg_expect_masked(ADDR_STATUS, 32'h1F, {27'd0, STATE_WAITING}, "state after priming strobes");
        group_end();

        group_begin("early pulse strobe (DR-5)");
        queue_frame(slot_of(CASE_TARGETS, 0), 1'b1, GAP_NONE, "targets/0");
        queue_fault(slot_of(CASE_TARGETS, 1), FAULT_EARLY, 1, 100, PULSE_PAIRS + 100, "early strobe");
        queue_idle(150);
        wait_stream();
        if (beat_count == 0 && frames_checked == 0)
            note("frame 0 not on the map when the abort came");
        expect_abort(FLAG_SYNC, "FLAGS after early pulse strobe");
        queue_frame(slot_of(CASE_TARGETS, 2), 1'b1, GAP_NONE, "targets/2 after early strobe");
        group_end();

        group_begin("late pulse strobe");
        queue_fault(slot_of(CASE_TARGETS, 0), FAULT_LATE, 1, 3, PULSE_PAIRS + 50, "late strobe");
        queue_idle(150);
        wait_stream();
        expect_abort(FLAG_SYNC, "FLAGS after late pulse strobe");
        group_end();

        group_begin("missing pulse strobe");
        queue_fault(slot_of(CASE_TARGETS, 1), FAULT_MISSING, 2, 0, 3 * PULSE_PAIRS + 200, "missing strobe");
        queue_idle(150);
        wait_stream();
        expect_abort(FLAG_SYNC, "FLAGS after missing pulse strobe");
        group_end();

        group_begin("frame strobe on pulse 2");
        queue_fault(slot_of(CASE_TARGETS, 2), FAULT_FRAME_MID, 2, 0, 2 * PULSE_PAIRS, "frame strobe on pulse 2");
        queue_idle(150);
        wait_stream();
        expect_abort(FLAG_SYNC, "FLAGS after frame strobe on pulse 2");
        group_end();

        group_begin("frame strobe inside pulse 0");
        queue_fault(slot_of(CASE_TARGETS, 0), FAULT_FRAME_REPEAT, 0, 1, 1, "frame strobe on pair 1");
        queue_idle(150);
        wait_stream();
        expect_abort(FLAG_SYNC, "FLAGS after frame strobe on pair 1");
        group_end();

        group_begin("frames after the aborts");
        queue_frame(slot_of(CASE_TARGETS, 1), 1'b1, GAP_NONE, "targets/1 after aborts");
        queue_idle(100);
        wait_stream();
        drain(20000);
        if (frames_checked != 3)
            fail($sformatf("%0d frames checked, expected 3", frames_checked));
        expect_counts(32'h0, 3, 0);
        group_end();

        group_begin("FLAGS event and clear in one cycle");
        foreach (flag_offsets[n])
            sweep_flag_clear(flag_offsets[n], 8);
        reg_expect_masked(ADDR_STATUS, 32'hF, {27'd0, STATE_WAITING}, "state after the clear sweeps");
        expect_counts(32'h0, 3, 0);
        group_end();
    endtask

    // ======================================================================
    // Run: edge cases
    // ======================================================================

    task automatic run_edges();
        load_case(CASE_WRAP);
        load_case(CASE_SATURATE);
        load_case(CASE_MIXED);

        // Frames back to back, so that the block-7 drain of pulse 31 runs
        // into pulse 0 of the next frame.
        group_begin("wrap, gap-free, stop at last pair");
        configure(CASE_WRAP);
        start_block();
        queue_frame(slot_of(CASE_WRAP, 0), 1'b1, GAP_NONE, "wrap/0");
        queue_frame(slot_of(CASE_WRAP, 1), 1'b1, GAP_NONE, "wrap/1");
        @(last_pair_driven);
        stop_after_last_pair();
        drain(20000);
        wait_idle("after wrap");
        group_end();

        group_begin("saturate");
        configure(CASE_SATURATE);
        start_block();
        queue_frame(slot_of(CASE_SATURATE, 0), 1'b1, GAP_NONE, "saturate/0");
        stop_after_last_pair();
        drain(20000);
        wait_idle("after saturate");
        group_end();

        group_begin("mixed");
        configure(CASE_MIXED);
        start_block();
        queue_frame(slot_of(CASE_MIXED, 0), 1'b1, GAP_NONE, "mixed/0");
        stop_after_last_pair();
        drain(20000);
        wait_idle("after mixed");
        if (frames_checked != 4)
            fail($sformatf("%0d frames checked, expected 4", frames_checked));
        expect_counts(32'h0, 4, 0);
        group_end();
    endtask

    // ======================================================================
    // Run: registers
    // ======================================================================

    // A distinct value for every phasor catches address aliasing.
    function automatic logic [31:0] phasor_pattern(input int k);
        logic [11:0] i_part;
        logic [11:0] q_part;
        i_part = 12'(k * 97 + 5);
        q_part = 12'(4095 - k * 61);
        return {4'h0, i_part, 4'h0, q_part};
    endfunction

    logic [31:0] pattern_list [0:3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0000};

    function automatic bit mapped(input int address);
        return address <= 8 || (address >= 32 && address < 64);
    endfunction

    task automatic run_regs();
        logic [31:0] data;
        logic [31:0] snapshot [0:63];
        logic [31:0] pattern;

        group_begin("reset values");
        expect_reset_values("reset value");
        group_end();

        group_begin("cfg read and write while idle");
        foreach (pattern_list[n]) begin
            pattern = pattern_list[n];
            reg_write_word(ADDR_RANGE_START, pattern);
            reg_expect(ADDR_RANGE_START, pattern & RANGE_MASK, "RANGE_START");
            reg_write_word(ADDR_SCALE, pattern);
            reg_expect(ADDR_SCALE, pattern & SCALE_MASK, "SCALE");
            reg_write_word(ADDR_CODE_ADDR, pattern);
            reg_expect(ADDR_CODE_ADDR, pattern & 32'hFF, "CODE_ADDR");
        end
        for (int k = 0; k < 32; k++)
            reg_write_word(ADDR_PHASOR + k, phasor_pattern(k) | 32'hF000_F000);
        for (int k = 0; k < 32; k++)
            reg_expect(ADDR_PHASOR + k, phasor_pattern(k), "PHASOR own value");
        reg_write_word(ADDR_PHASOR + 9, 32'hFFFF_FFFF);
        reg_expect(ADDR_PHASOR + 9, PHASOR_MASK, "PHASOR[9] all ones");
        reg_write_word(ADDR_CODE_DATA, 32'hFFFF_FFFF);
        reg_expect(ADDR_CODE_DATA, 32'h0, "CODE_DATA reads 0");
        reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after idle cfg writes");
        group_end();

        group_begin("CODE_ADDR increment");
        reg_write_word(ADDR_CODE_ADDR, 32'hFD);
        reg_write_word(ADDR_CODE_DATA, 32'h0001);
        reg_expect(ADDR_CODE_ADDR, 32'hFE, "CODE_ADDR after one word");
        reg_write_word(ADDR_CODE_DATA, 32'h0002);
        reg_write_word(ADDR_CODE_DATA, 32'h0003);
        reg_expect(ADDR_CODE_ADDR, 32'h00, "CODE_ADDR wraps at 256");
        reg_write_word(ADDR_CODE_DATA, 32'h0004);
        reg_expect(ADDR_CODE_ADDR, 32'h01, "CODE_ADDR after wrap");
        group_end();

        group_begin("unmapped addresses");
        for (int a = 0; a < 64; a++)
            if (mapped(a) && a != ADDR_CODE_DATA)
                reg_read_word(8'(a), snapshot[a]);
        for (int a = 0; a < 256; a++)
            if (!mapped(a))
                reg_write_word(8'(a), 32'hFFFF_FFFF);
        for (int a = 0; a < 256; a++)
            if (!mapped(a))
                reg_expect(8'(a), 32'h0, "unmapped address");
        for (int a = 0; a < 64; a++)
            if (mapped(a) && a != ADDR_CODE_DATA)
                reg_expect(8'(a), snapshot[a], "mapped register after unmapped writes");
        group_end();

        group_begin("ID and read-only registers");
        reg_write_word(ADDR_ID, 32'h0);
        reg_expect(ADDR_ID, id_value(), "ID after write");
        reg_write_word(ADDR_FRAMES, 32'hFFFF_FFFF);
        reg_expect(ADDR_FRAMES, 32'h0, "FRAMES after write");
        reg_write_word(ADDR_STATUS, 32'h0);
        reg_expect(ADDR_STATUS, 32'h1, "STATUS after write");
        group_end();

        load_case(CASE_TARGETS);
        configure(CASE_TARGETS);

        group_begin("STATUS through start and stop");
        reg_write_word(ADDR_CTRL, 32'hFFFF_FFFF);
        reg_expect(ADDR_CTRL, 32'h1, "CTRL after all-ones write");
        wait_core(120);
        reg_expect_masked(ADDR_STATUS, 32'h1F, {27'd0, STATE_WAITING}, "STATUS waiting");
        reg_write_word(ADDR_CTRL, 32'h1);
        reg_expect_masked(ADDR_STATUS, 32'h1F, {27'd0, STATE_WAITING}, "STATUS after CTRL.RUN rewritten");

        // Two pulses and part of a third, then the stream pauses
        queue_fault(slot_of(CASE_TARGETS, 0), FAULT_NONE, 0, 0, 2 * PULSE_PAIRS + 99, "partial frame");
        wait_stream();
        wait_core(50);
        reg_read_word(ADDR_STATUS, data);
        if (data[4:0] !== 5'b11000 || data[12:8] !== 5'd2)
            fail($sformatf("STATUS %08h inside pulse 2, expected OPEN, BACK_BUSY and pulse 2", data));
        reg_write_word(ADDR_CTRL, 32'h0);
        wait_idle("after stop with a frame open");
        reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after stop with a frame open");
        reg_expect(ADDR_FRAMES, 32'h0, "FRAMES after stop with a frame open");
        group_end();

        // CONFIG from a write while running, SYNC from an early strobe
        group_begin("FLAGS write-one-to-clear");
        start_block();
        reg_write_word(ADDR_SCALE, 32'h0);
        queue_fault(slot_of(CASE_TARGETS, 0), FAULT_EARLY, 0, 20, 20, "early strobe");
        queue_idle(150);
        wait_stream();
        reg_expect(ADDR_FLAGS, FLAG_SYNC | FLAG_CONFIG, "FLAGS with SYNC and CONFIG");
        reg_write_word(ADDR_FLAGS, 32'h0);
        reg_expect(ADDR_FLAGS, FLAG_SYNC | FLAG_CONFIG, "FLAGS after writing 0");
        reg_write_word(ADDR_FLAGS, 32'hFFFF_FFF0 | FLAG_OVERRUN | FLAG_PRIME);
        reg_expect(ADDR_FLAGS, FLAG_SYNC | FLAG_CONFIG, "FLAGS after writing other bits");
        reg_write_word(ADDR_FLAGS, FLAG_SYNC);
        reg_expect(ADDR_FLAGS, FLAG_CONFIG, "FLAGS after clearing SYNC");
        reg_write_word(ADDR_FLAGS, FLAG_CONFIG);
        reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after clearing CONFIG");
        reg_write_word(ADDR_CTRL, 32'h0);
        wait_idle("after the flag test");
        group_end();
    endtask

    // ======================================================================
    // Reset and run selection
    // ======================================================================

    // The resets start released and fall at 60 ns. Flops on a clock that is
    // gated off in reset see their asynchronous reset only on that edge,
    // because a two-state simulator gives no edge for a reset that is low
    // from time 0. Output checks begin 200 ns into the reset.
    initial begin : main
        logic [31:0] value;

        if ($value$plusargs("test=%s", test_name))
            ;
        if ($value$plusargs("seed=%d", value))
            seed = value;
        if ($value$plusargs("deadline=%d", value))
            deadline = (value != 0);
        if (deadline && test_name != "overrun")
            fail($sformatf("+deadline applies to the overrun run, not to %s", test_name));
        rand_gaps   = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
        rand_ready  = 32'h2468_ACE1 ^ (seed * 32'h85EB_CA6B);
        rand_idle   = 32'h1357_9BDF ^ (seed * 32'hC2B2_AE35);
        rand_access = 32'h0F0F_1E1E ^ (seed * 32'h27D4_EB2F);
        note($sformatf("test %s%s, seed %0d, clk_core period %.3f ns", test_name, deadline ? " with the deadline sweep" : "",
                       seed, period_ns));

        #60.0;
        rst_core_n = 1'b0;
        #1.3;
        rst_reg_n = 1'b0;
        #200.0;
        core_checks = 1'b1;
        reg_checks  = 1'b1;
        #203.3;
        rst_reg_n = 1'b1;
        #8.4;
        rst_core_n = 1'b1;
        repeat (10) @(posedge clk_reg);

        group_begin("identity");
        reg_read_word(ADDR_ID, value);
        gates = value[7:0];
        beats = gates * 32;
        if (value[31:8] !== ID_UPPER || gates < 8 || gates > MAX_GATES || gates % 8 != 0) begin
            fail($sformatf("ID reads %08h", value));
            finish_run();
        end
        if (gates != BUILD_GATES) begin
            fail($sformatf("ID gives %0d gates, the bench was built for %0d", gates, BUILD_GATES));
            finish_run();
        end
        note($sformatf("GATES = %0d", gates));
        group_end();

        if (test_name == "workload")
            run_workload();
        else if (test_name == "worst")
            run_worst();
        else if (test_name == "stalls")
            run_stalls();
        else if (test_name == "overrun" && deadline)
            run_overrun_with_deadline();
        else if (test_name == "overrun")
            run_overrun();
        else if (test_name == "overrun_deadline")
            run_overrun_deadline();
        else if (test_name == "reset_core")
            run_reset_core();
        else if (test_name == "reset_reg")
            run_reset_reg();
        else if (test_name == "config")
            run_config();
        else if (test_name == "sync")
            run_sync();
        else if (test_name == "edges")
            run_edges();
        else if (test_name == "regs")
            run_regs();
        else
            fail($sformatf("unknown test %s", test_name));

        wait_core(50);
        group_begin("map quiet at end");
        if (expected_frames.size() > 0 || beat_count > 0)
            fail($sformatf("%0d frames still expected at the end", expected_frames.size()));
        group_end();
        note($sformatf("%0d frames checked, %0d lost to core resets, %0d register accesses",
                       frames_checked, frames_lost, accesses_completed));
        finish_run();
    end

    // ======================================================================
    // Watchdog
    // ======================================================================

    initial begin : watchdog
        #(watchdog_ns);
        while ($realtime < watchdog_ns)
            #(watchdog_ns - $realtime);
        fail($sformatf("watchdog: run did not finish in %0.0f ms", watchdog_ns / 1.0e6));
        finish_run();
    end

endmodule
