// ============================================================================
// adm_slice_tb.sv
// Self-checking top-level testbench for adm_slice
// ============================================================================

`timescale 1ns / 10fs

module adm_slice_tb;

    import adm_model_pkg::*;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [15:0] ID          = 16'h0000;
    localparam logic [15:0] RATE        = 16'h0001;
    localparam logic [15:0] CLKSTAT     = 16'h0002;
    localparam logic [15:0] HOSTSTAT    = 16'h0003;
    localparam logic [15:0] REGIRQ_EN   = 16'h0004;
    localparam logic [15:0] REGIRQ_STAT = 16'h0005;
    localparam logic [15:0] PROV        = 16'h0100;
    localparam logic [15:0] STS3C       = 16'h0101;
    localparam logic [15:0] LINE_ALARM  = 16'h0102;
    localparam logic [15:0] LINE_STICKY = 16'h0103;
    localparam logic [15:0] B1_COUNT    = 16'h0104;
    localparam logic [15:0] B2_COUNT    = 16'h0105;
    localparam logic [15:0] IRQ_EN      = 16'h0106;
    localparam logic [15:0] IRQ_STAT    = 16'h0107;
    localparam logic [15:0] MCU_CTRL    = 16'h0108;
    localparam logic [15:0] MCU_IRQ_EN  = 16'h0109;
    localparam logic [15:0] CAP_STATUS  = 16'h010A;
    localparam logic [15:0] LOP_P       = 16'h0110;
    localparam logic [15:0] AIS_P       = 16'h0114;
    localparam logic [15:0] PATH_STICKY = 16'h0118;
    localparam logic [15:0] B3_COUNT    = 16'h0140;
    localparam logic [15:0] MAP_SHADOW  = 16'h0200;
    localparam logic [15:0] MAP_ACTIVE  = 16'h0240;
    localparam logic [15:0] MAP_CTRL    = 16'h0270;
    localparam logic [15:0] PTR_STATUS  = 16'h0300;
    localparam logic [15:0] PTR_JUST    = 16'h0340;
    localparam logic [15:0] CAP_BANK_A  = 16'h1000;
    localparam logic [15:0] CAP_BANK_B  = 16'h1200;
    localparam logic [15:0] IMEM        = 16'h2000;
    localparam logic [15:0] DMEM        = 16'h3000;

    localparam logic [31:0] ID_VALUE = 32'hADA51600;
    localparam real         FRAME_NS = 125000.0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic sys78_clk = 1'b0;
    logic bp19_clk  = 1'b0;
    logic rx78_clk  = 1'b0;
    logic rx19_clk  = 1'b0;
    logic reg_clk   = 1'b0;
    logic scan_clk  = 1'b0;

    real  sys78_period = 12.860;
    real  bp19_period  = 51.440;
    real  rx78_period  = 12.859;
    real  rx19_period  = 51.438;
    real  reg_period   = 40.0;

    // Each source can be stopped at either level
    bit   sys78_run = 1'b1;
    bit   bp19_run  = 1'b1;
    bit   rx78_run  = 1'b1;
    bit   rx19_run  = 1'b1;
    logic sys78_level;
    logic bp19_level;
    logic rx78_level;
    logic rx19_level;

    // With line_follow set, each line clock copies its rate's core clock
    // from the core clock's own process, so both share every edge and stop
    // together. Every time step costs the simulator about as much as an
    // edge, so runs that need no frequency offset keep the line on the core's
    // edges.
    bit   line_follow = 1'b0;

    // A stopped clock waits for its run flag instead of waking every half
    // period, because idle wake-ups cost as much simulator time as edges.
    initial forever begin
        #(sys78_period / 2.0);
        sys78_clk = sys78_run ? ~sys78_clk : sys78_level;
        if (line_follow) rx78_clk = rx78_run ? sys78_clk : rx78_level;
        if (!sys78_run) @(posedge sys78_run);
    end

    initial forever begin
        #(bp19_period / 2.0);
        bp19_clk = bp19_run ? ~bp19_clk : bp19_level;
        if (line_follow) rx19_clk = rx19_run ? bp19_clk : rx19_level;
        if (!bp19_run) @(posedge bp19_run);
    end

    initial forever begin
        #(rx78_period / 2.0);
        if (line_follow) begin
            wait (!line_follow);
        end else if (rx78_run) begin
            rx78_clk = ~rx78_clk;
        end else begin
            rx78_clk = rx78_level;
            @(posedge rx78_run);
        end
    end

    initial forever begin
        #(rx19_period / 2.0);
        if (line_follow) begin
            wait (!line_follow);
        end else if (rx19_run) begin
            rx19_clk = ~rx19_clk;
        end else begin
            rx19_clk = rx19_level;
            @(posedge rx19_run);
        end
    end

    bit   reg_run = 1'b1;

    initial forever begin
        #(reg_period / 2.0);
        if (reg_run) begin
            reg_clk = ~reg_clk;
        end else begin
            reg_clk = 1'b0;
            @(posedge reg_run);
        end
    end

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    logic [31:0] line_data = 32'h0;
    logic        line_los  = 1'b0;
    wire  [31:0] drop_data;
    wire  [3:0]  drop_valid;
    wire  [3:0]  drop_j1;
    wire         drop_fsync;
    logic        reg_req   = 1'b0;
    logic        reg_we    = 1'b0;
    logic [15:0] reg_addr  = 16'h0;
    logic [31:0] reg_wdata = 32'h0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire         reg_irq;
    logic        core_rst_n = 1'b1;
    logic        line_rst_n = 1'b1;
    logic        reg_rst_n  = 1'b1;
    logic        scan_mode  = 1'b0;
    logic        scan_en    = 1'b0;
    logic [7:0]  scan_in    = 8'h0;
    wire  [7:0]  scan_out;

    adm_slice dut (
        .rx78_clk   (rx78_clk),
        .rx19_clk   (rx19_clk),
        .line_data  (line_data),
        .line_los   (line_los),
        .drop_data  (drop_data),
        .drop_valid (drop_valid),
        .drop_j1    (drop_j1),
        .drop_fsync (drop_fsync),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .reg_irq    (reg_irq),
        .sys78_clk  (sys78_clk),
        .bp19_clk   (bp19_clk),
        .reg_clk    (reg_clk),
        .core_rst_n (core_rst_n),
        .line_rst_n (line_rst_n),
        .reg_rst_n  (reg_rst_n),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    string          test_name;
    int             seed;
    int             failures = 0;
    int unsigned    random_state;
    frame_generator generator;
    drop_checker    scoreboard;
    bit             line_stm4 = 1'b0;
    bit             line_drive = 1'b0;
    bit             drop_stm4 = 1'b0;
    bit             drop_sample = 1'b0;
    bit             one_rate = 1'b0;
    longint         drop_cycles = 0;
    int             active_map[48];
    realtime        traffic_started;

    function void fail(string text);
        failures++;
        $display("[%0t] FAIL: %s", $realtime, text);
    endfunction

    function int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function int random_below(int limit);
        return random_next() % limit;
    endfunction

    // ------------------------------------------------------------------------
    // Line stimulus and drop sampling
    // ------------------------------------------------------------------------

    // Row changes of the line being sent, so that waits on the line
    // position need no polling
    int line_rows = 0;
    int line_row_seen = -1;

    function automatic void note_line_row();
        int row = generator.line_row();
        if (row != line_row_seen) begin
            line_row_seen = row;
            line_rows++;
        end
    endfunction

    // The line word changes on the falling edge of the selected rx clock
    always @(negedge rx78_clk) begin
        if (line_drive && !line_stm4) begin
            line_data <= generator.next_word() & {32{!line_los}};
            note_line_row();
        end
    end

    always @(negedge rx19_clk) begin
        if (line_drive && line_stm4) begin
            line_data <= generator.next_word() & {32{!line_los}};
            note_line_row();
        end
    end

    always @(negedge sys78_clk) begin
        if (drop_sample && !drop_stm4) begin
            drop_cycles++;
            scoreboard.sample(drop_data, drop_valid, drop_j1, drop_fsync);
        end
    end

    always @(negedge bp19_clk) begin
        if (drop_sample && drop_stm4) begin
            drop_cycles++;
            scoreboard.sample(drop_data, drop_valid, drop_j1, drop_fsync);
        end
    end

    // ------------------------------------------------------------------------
    // Drop bus quiet in core reset
    // ------------------------------------------------------------------------

    always @(negedge sys78_clk or negedge bp19_clk) begin
        if (!core_rst_n) begin
            if (drop_valid != 4'h0 || drop_j1 != 4'h0 || drop_fsync || drop_data != 32'h0) begin
                $error("drop bus active in core reset: valid %h j1 %h fsync %b data %h",
                       drop_valid, drop_j1, drop_fsync, drop_data);
                failures++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control outputs known after reset
    // ------------------------------------------------------------------------

    // Only a four-state simulator can see an unknown here. Each check starts
    // at the first clock edge that finds its reset asserted.
    bit core_reset_seen = 1'b0;
    bit reg_reset_seen  = 1'b0;

    always @(negedge sys78_clk or negedge bp19_clk) begin
        if (!core_rst_n) begin
            core_reset_seen <= 1'b1;
        end
        if (core_reset_seen && $isunknown({drop_valid, drop_j1, drop_fsync})) begin
            $error("unknown drop control: valid %b j1 %b fsync %b", drop_valid, drop_j1, drop_fsync);
            failures++;
        end
    end

    always @(negedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_reset_seen <= 1'b1;
        end
        if (reg_reset_seen && $isunknown({reg_ack, reg_irq})) begin
            $error("unknown host control: reg_ack %b reg_irq %b", reg_ack, reg_irq);
            failures++;
        end
    end

    // ------------------------------------------------------------------------
    // Host port
    // ------------------------------------------------------------------------

    task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit acked, input int limit = 1000);
        @(negedge reg_clk);
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        acked = 1'b0;
        read_data = 32'h0;
        for (int cycle = 0; cycle < limit; cycle++) begin
            @(negedge reg_clk);
            if (reg_ack) begin
                acked = 1'b1;
                read_data = reg_rdata;
                break;
            end
        end
        reg_req = 1'b0;
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        bit acked;
        host_access(1'b0, address, 32'h0, data, acked);
        if (!acked) fail($sformatf("read of %04h not acknowledged", address));
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit          acked;
        host_access(1'b1, address, data, unused, acked);
        if (!acked) fail($sformatf("write of %04h not acknowledged", address));
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] mask,
                               input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) != (expected & mask)) begin
            fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
        end
    endtask

    // Error completion flag, cleared after reading
    task automatic take_error(output bit error);
        logic [31:0] status;
        reg_read(HOSTSTAT, status);
        error = status[0];
        if (error) reg_write(HOSTSTAT, 32'h1);
    endtask

    // Polls until the host port no longer sees the core in reset
    task automatic wait_core_ready();
        logic [31:0] status;
        bit          error;
        for (int poll = 0; poll < 50; poll++) begin
            reg_read(HOSTSTAT, status);
            if (!status[1]) break;
        end
        take_error(error);
    endtask

    task automatic reg_cycles(input int count);
        repeat (count) @(negedge reg_clk);
    endtask

    task automatic wait_frames(input real frames);
        #(frames * FRAME_NS);
    endtask

    // Waits with reg_clk held low, for waits without host access
    task automatic quiet_frames(input real frames);
        reg_run = 1'b0;
        wait_frames(frames);
        reg_run = 1'b1;
        reg_cycles(4);
    endtask

    task automatic wait_until(input realtime start, input real frames);
        if ($realtime < start + frames * FRAME_NS) #(start + frames * FRAME_NS - $realtime);
    endtask

    // Waits until the line generator starts the given frame
    task automatic wait_line_frame(input int number);
        while (generator.frame_number < number) @(line_rows);
    endtask

    task automatic quiet_line_frame(input int number);
        reg_run = 1'b0;
        wait_line_frame(number);
        reg_run = 1'b1;
        reg_cycles(4);
    endtask

    // Holds reg_clk low during a long wait with no host access, because its
    // edges cost the simulator almost as much as the core's in STM-4
    task automatic hold_host_clock(input realtime start, input real frames);
        reg_run = 1'b0;
        wait_until(start, frames);
        reg_run = 1'b1;
        reg_cycles(4);
    endtask

    // ------------------------------------------------------------------------
    // Traffic set-up
    // ------------------------------------------------------------------------

    // Mixed STS-1 and STS-3c provisioning
    function automatic frame_generator mixed_line(bit stm4, bit sdh, int groups[$], int group_offsets[$]);
        frame_generator line = new(stm4, sdh, random_below(32), seed);
        int slots = stm4 ? 12 : 48;
        int step = stm4 ? 4 : 16;
        bit used[48];
        int special[3] = '{0, 522, 782};
        foreach (groups[g]) begin
            line.add_sts3c(groups[g], group_offsets[g]);
            for (int m = 0; m < 3; m++) used[groups[g] + step * m] = 1'b1;
        end
        for (int t = 0; t < slots; t++) begin
            if (!used[t]) begin
                line.add_sts1(t, (t < 3) ? special[t] : random_below(POSITIONS));
            end
        end
        return line;
    endfunction

    // Builds a drop map that moves STS-3c groups by group_shift and
    // shuffles the STS-1 paths over the remaining drop timeslots
    function automatic void plan_map(frame_generator line, drop_checker check, int group_shift, bit shuffle,
                                     ref int map[48]);
        int slots = line.stm4 ? 12 : 48;
        int step = line.stm4 ? 4 : 16;
        int groups = line.stm4 ? 4 : 16;
        bit taken[48];
        int singles[$];
        int free_slots[$];
        for (int d = 0; d < 48; d++) map[d] = UNEQUIPPED;
        foreach (line.paths[id]) begin
            if (line.paths[id].width == 3) begin
                int target = (id + ((group_shift > 0) ? group_shift : 0)) % groups;
                for (int m = 0; m < 3; m++) begin
                    map[target + step * m] = id + step * m;
                    taken[target + step * m] = 1'b1;
                end
                check.add_path(3, target, id);
            end else if (line.paths[id].width == 1) begin
                singles.push_back(id);
            end
        end
        for (int d = 0; d < slots; d++) begin
            if (!taken[d]) free_slots.push_back(d);
        end
        for (int index = free_slots.size() - 1; index > 0 && shuffle; index--) begin
            int other = random_below(index + 1);
            int keep = free_slots[index];
            free_slots[index] = free_slots[other];
            free_slots[other] = keep;
        end
        foreach (singles[s]) begin
            map[free_slots[s]] = singles[s];
            check.add_path(1, free_slots[s], singles[s]);
        end
    endfunction

    // The switch waits for the next drop frame, so reg_clk is held until
    // drop_fsync has passed
    task automatic request_map(input int map[48], input int slots);
        for (int d = 0; d < slots; d++) begin
            reg_write(MAP_SHADOW + d, map[d]);
        end
        reg_write(MAP_CTRL, 32'h1);
        reg_run = 1'b0;
        fork
            begin
                fork
                    @(posedge drop_fsync);
                    #(1.1 * FRAME_NS);
                join_any
                disable fork;
            end
        join
        #(200);
        reg_run = 1'b1;
        reg_cycles(4);
    endtask

    task automatic check_map(input int map[48], input int slots);
        logic [31:0] pending;
        for (int poll = 0; poll < 200; poll++) begin
            reg_read(MAP_CTRL, pending);
            if (!pending[0]) break;
            #(2000);
        end
        if (pending[0]) fail("map switch still pending after 400 us");
        for (int d = 0; d < slots; d++) begin
            expect_read(MAP_ACTIVE + d, 32'h3F, map[d], "active map");
        end
    endtask

    task automatic load_map(input int map[48], input int slots);
        request_map(map, slots);
        check_map(map, slots);
    endtask

    function automatic bit map_active(input int map[48], input int slots);
        for (int d = 0; d < slots; d++) begin
            if (map[d] != active_map[d]) return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic provision(input frame_generator line, input bit sts48c);
        reg_write(PROV, {30'h0, sts48c, line.sdh});
        reg_write(STS3C, {16'h0, line.sts3c_mask()});
    endtask

    // Stops the clocks of the rate not in use, as in a shelf without them
    task automatic keep_rate_clocks(input bit stm4);
        stop_clock(stm4 ? 0 : 1, 1'b0, 1'b0);
        stop_clock(stm4 ? 2 : 3, 1'b0, 1'b0);
    endtask

    // Restarts every source clock and waits for the absent flags to clear
    task automatic start_all_clocks();
        logic [31:0] status;
        for (int source = 0; source < 4; source++) stop_clock(source, 1'b1, 1'b0);
        for (int poll = 0; poll < 20; poll++) begin
            reg_read(CLKSTAT, status);
            if (status[3:0] == 4'h0) break;
        end
        if (status[3:0] != 4'h0) fail($sformatf("absent flags %h after the clocks restarted", status[3:0]));
    endtask

    // Rate switch through the register port, with both muxes confirmed
    task automatic set_rate(input bit stm4);
        logic [31:0] status;
        reg_write(RATE, {31'h0, stm4});
        for (int poll = 0; poll < 100; poll++) begin
            reg_read(CLKSTAT, status);
            if (status[5:4] == 2'b00 && status[7:6] == (stm4 ? 2'b10 : 2'b01) &&
                status[9:8] == (stm4 ? 2'b10 : 2'b01)) break;
        end
        if (status[5:4] != 2'b00 || status[7:6] != (stm4 ? 2'b10 : 2'b01) || status[9:8] != (stm4 ? 2'b10 : 2'b01)) begin
            fail($sformatf("rate %0d not reached, CLKSTAT %03h", stm4, status[9:0]));
        end
        if (one_rate) keep_rate_clocks(stm4);
    endtask

    // Waits until every drop path carrying traffic has met its first J1
    task automatic wait_lock(input real max_frames, output bit locked);
        realtime limit = $realtime + max_frames * FRAME_NS;
        locked = 1'b0;
        while ($realtime < limit) begin
            #(2000);
            if (scoreboard.all_locked()) begin
                locked = 1'b1;
                break;
            end
        end
        if (!locked) begin
            foreach (scoreboard.paths[p]) begin
                if (scoreboard.paths[p].expect_traffic && !scoreboard.paths[p].locked) begin
                    $display("  drop path %0d (source %0d) not locked, reader state %0d offset %0d",
                             scoreboard.paths[p].primary, scoreboard.paths[p].source,
                             scoreboard.paths[p].reader.state, scoreboard.paths[p].reader.offset);
                end
            end
        end
    endtask

    // Line, provisioning and map for one traffic pattern, checked from lock on
    // A negative group shift keeps every path in its own timeslots
    task automatic start_traffic(input frame_generator line, input int group_shift, input bit sts48c,
                                 input real max_frames, output bit locked);
        start_line(line, group_shift, sts48c);
        wait_traffic(max_frames, locked);
    endtask

    task automatic start_line(input frame_generator line, input int group_shift, input bit sts48c);
        int map[48];
        line_drive = 1'b0;
        drop_sample = 1'b0;
        generator = line;
        line_stm4 = line.stm4;
        drop_stm4 = line.stm4;
        scoreboard = new(line, line.sdh);
        if (sts48c) begin
            for (int d = 0; d < 48; d++) map[d] = d;
            scoreboard.add_path(48, 0, 0);
        end else begin
            plan_map(line, scoreboard, group_shift, group_shift >= 0, map);
        end
        foreach (line.paths[id]) line.paths[id].reader.state = ST_AIS;

        // The line comes up after a loss of signal, which leaves every
        // interpreter in AIS, so the NDF of the first frame is taken at once.
        line_los = 1'b1;
        provision(line, sts48c);

        // The map is ignored in STS-48c, and a map already active needs no
        // switch
        if (!sts48c && !map_active(map, line.slots)) request_map(map, line.slots);
        active_map = map;
        line_los = 1'b0;
        line_drive = 1'b1;
        drop_sample = 1'b1;
        traffic_started = $realtime;
        check_map(map, line.slots);
    endtask

    task automatic wait_traffic(input real max_frames, output bit locked);
        reg_run = 1'b0;
        wait_lock(max_frames, locked);
        reg_run = 1'b1;
        reg_cycles(4);
        $display("drop bus locked %0.2f frames after the line started", ($realtime - traffic_started) / FRAME_NS);
        if (!locked) begin
            fail("drop bus did not lock");
        end else begin
            scoreboard.enabled = 1'b1;
        end
    endtask

    task automatic report_checker(input string what);
        bit stuffed = 1'b0;
        foreach (scoreboard.paths[p]) begin
            if (scoreboard.paths[p].width != 3 && scoreboard.paths[p].source >= 0) stuffed = 1'b1;
        end
        $display("%s: %0d drop cycles in window, %0d matched, %0d payload bytes checked (%0d fixed stuff), %0d faults",
                 what, scoreboard.window_cycles, scoreboard.matched_cycles, scoreboard.bytes_checked,
                 scoreboard.stuff_checked, scoreboard.errors);
        if (scoreboard.errors != 0) fail($sformatf("%s: %0d drop bus faults", what, scoreboard.errors));
        if (stuffed && scoreboard.bytes_checked > 0 && scoreboard.stuff_checked == 0) begin
            fail($sformatf("%s: no fixed stuff byte compared", what));
        end
    endtask

    // Interpreter status of every source path against the model's reader
    task automatic check_pointer_status(input string what);
        logic [31:0] status;
        foreach (generator.paths[id]) begin
            path_source path = generator.paths[id];
            reg_read(PTR_STATUS + path.members[0], status);
            if (status[1:0] != path.reader.state[1:0]) begin
                fail($sformatf("%s: timeslot %0d state %0d, model %0d", what, id, status[1:0], path.reader.state));
            end else if (path.reader.state == ST_NORM && status[13:4] != path.reader.offset[9:0]) begin
                fail($sformatf("%s: timeslot %0d offset %0d, model %0d", what, id, status[13:4], path.reader.offset));
            end
            for (int m = 1; m < path.width && m < 3; m++) begin
                reg_read(PTR_STATUS + path.members[m], status);
                if (path.reader.state == ST_NORM && status[1:0] != ST_CONC[1:0]) begin
                    fail($sformatf("%s: member timeslot %0d state %0d, expected concatenation", what, path.members[m], status[1:0]));
                end
            end
        end
    endtask

    // Waits for the line to reach a row, so register reads avoid row 3
    task automatic wait_line_row(input int row);
        while (generator.line_row() != row) @(line_rows);
    endtask

    // The resets start released and fall once the reset synchronizers have
    // let go. A two-state simulator starts those at zero, so a reset low from
    // time zero gives no falling edge and flops on gated clocks keep their
    // start values.
    task automatic power_up();
        line_los = 1'b0;
        #(200);
        core_rst_n = 1'b0;
        line_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(400);
        reg_rst_n = 1'b1;
        line_rst_n = 1'b1;
        core_rst_n = 1'b1;
        reg_cycles(8);
        expect_read(ID, 32'hFFFFFFFF, ID_VALUE, "identification");
        for (int d = 0; d < 48; d++) active_map[d] = d;
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // ------------------------------------------------------------------------
    // workload: STM-16, mixed paths, +ppm then -ppm
    // ------------------------------------------------------------------------

    task automatic run_workload();
        frame_generator line;
        bit             locked;
        bit             found;
        real            figure;
        int             errored;
        int             map[48];
        int             singles[$];
        int             groups[$];
        int             kept[$];
        int             turned[$];
        bit             unequipped = 1'b0;
        logic [15:0]    bank_base;
        logic [31:0]    b3_before[48];
        logic [7:0]     b3_mask[int];

        // Timeslots 26 and 30 share byte lane 2 in neighbouring slots, so
        // timeslot 26 carries a J1 of its own and timeslot 30 none. Two pairs
        // of sources share an offset for the map switch.
        line = mixed_line(1'b0, 1'b0, '{0, 5, 14}, '{0, 782, 300});
        set_offset(line, 26, 100);
        set_offset(line, 6, 200);
        set_offset(line, 7, 200);
        set_offset(line, 40, 600);
        set_offset(line, 41, 600);
        rx78_period = 12.859743;
        start_line(line, 4, 1'b0);

        // While the drop bus locks: B3 errors in one frame on every path, in
        // every lane and slot, with counts that differ between neighbours,
        // and that frame's POH area and path flags in the capture bank
        for (int t = 0; t < 48; t++) reg_read(B3_COUNT + t, b3_before[t]);
        foreach (line.paths[id]) begin
            b3_mask[id] = 8'hFF >> (7 - id % 8);
            line.inject_b3(id, b3_mask[id]);
        end
        errored = line.frame_number + 1;
        quiet_line_frame(errored + 1);
        read_capture(errored, found, bank_base);
        if (!found) fail($sformatf("frame %0d never seen in the capture banks", errored));
        else check_path_capture(errored, bank_base);
        wait_traffic(6.0, locked);
        if (!locked) return;
        scoreboard.window_open = 1'b1;

        // Map switch at -20 ppm, inside the window. The STS-1 drop timeslots
        // in order of their regenerated offsets pass their sources one step
        // on, except those kept (d % 10 == 0) and the first with d % 10 == 5,
        // which entry 56 leaves unequipped. The first two STS-3c drop paths
        // swap their sources.
        rx78_period = 12.860257;
        map = active_map;
        foreach (scoreboard.paths[p]) begin
            if (scoreboard.paths[p].width == 3) groups.push_back(scoreboard.paths[p].primary);
            if (scoreboard.paths[p].width == 1) singles.push_back(scoreboard.paths[p].primary);
        end
        for (int i = 1; i < singles.size(); i++) begin
            for (int j = i; j > 0 && scoreboard.path_at(singles[j - 1]).reader.offset >
                                     scoreboard.path_at(singles[j]).reader.offset; j--) begin
                int keep = singles[j];
                singles[j] = singles[j - 1];
                singles[j - 1] = keep;
            end
        end
        foreach (singles[i]) begin
            if (singles[i] % 10 == 0) begin
                kept.push_back(singles[i]);
            end else if (singles[i] % 10 == 5 && !unequipped) begin
                map[singles[i]] = 56;
                unequipped = 1'b1;
            end else begin
                turned.push_back(singles[i]);
            end
        end
        foreach (turned[i]) map[turned[i]] = active_map[turned[(i + 1) % turned.size()]];
        for (int m = 0; m < 3; m++) begin
            map[groups[0] + 16 * m] = active_map[groups[1] + 16 * m];
            map[groups[1] + 16 * m] = active_map[groups[0] + 16 * m];
        end
        switch_map(map, kept, "workload");

        figure = real'(scoreboard.matched_cycles) / real'(scoreboard.window_cycles);
        $display("FIGURE words_per_cycle %0.6f", figure);
        report_checker("workload");
        if (figure < 0.9999) fail("words_per_cycle below 0.9999");
        check_pointer_status("workload");

        // The errored B3 bytes may lie in rows 0 to 2 of the frame after
        if (line.frame_number <= errored + 1) begin
            quiet_line_frame(errored + 1);
            reg_run = 1'b0;
            wait_line_row(6);
            reg_run = 1'b1;
            reg_cycles(4);
        end
        for (int t = 0; t < 48; t++) begin
            int count = 0;
            if (b3_mask.exists(t)) count = $countones(b3_mask[t]);
            expect_read(B3_COUNT + t, 32'hFFFF, b3_before[t] + count, $sformatf("B3 count of timeslot %0d", t));
        end
    endtask

    // ------------------------------------------------------------------------
    // stm4: STM-4 sustained traffic
    // ------------------------------------------------------------------------

    task automatic run_stm4(input real period, input string figure_name);
        frame_generator line;
        bit             locked;
        real            figure;
        set_rate(1'b1);
        rx19_period = period;
        line = mixed_line(1'b1, 1'b0, '{1}, '{782});
        start_traffic(line, 2, 1'b0, 6.0, locked);
        if (!locked) return;
        scoreboard.window_open = 1'b1;
        quiet_frames(1.2);
        figure = real'(scoreboard.matched_cycles) / real'(scoreboard.window_cycles);
        $display("FIGURE %s %0.6f", figure_name, figure);
        report_checker(figure_name);
        if (figure < 0.9999) fail($sformatf("%s below 0.9999", figure_name));
        expect_read(RATE, 32'h1, 32'h1, "rate after STM-4 traffic");

        // Line 350 ppm slow, close to the one A1 word a frame that the FIFO
        // can repeat, and increments on source 4. Its store runs low, so the
        // drop side must send an increment of its own. Decrements on source
        // 8 keep its store near its start fill for the fast line below.
        begin
            drop_path watched = scoreboard.path_at(map_of(4));
            int       start = line.frame_number;
            rx19_period = 51.458;
            for (int frame = 0; frame < 24 && watched.increments == 0; frame++) begin
                if (frame % 4 == 0) line.justify(4, 1);
                if (line.frame_number % 4 == 0) line.justify(8, -1);
                quiet_line_frame(line.frame_number + 1);
            end
            $display("drop increment for source 4 after %0d frames", line.frame_number - start);
            if (watched.increments == 0) fail("no drop-side increment while source 4 ran low");
            report_checker("slow line");
        end

        // Line 350 ppm fast and decrements on source 8, so its store runs
        // high and the drop side must send a decrement with data in H3
        begin
            drop_path watched = scoreboard.path_at(map_of(8));
            int       start = line.frame_number;
            rx19_period = 51.418;
            for (int frame = 0; frame < 24 && watched.decrements == 0; frame++) begin
                if (line.frame_number % 4 == 0) line.justify(8, -1);
                quiet_line_frame(line.frame_number + 1);
            end
            $display("drop decrement for source 8 after %0d frames", line.frame_number - start);
            if (watched.decrements == 0) fail("no drop-side decrement while source 8 ran high");
            report_checker("fast line");
        end
    endtask

    // ------------------------------------------------------------------------
    // sts48c: one STS-48c path with justifications
    // ------------------------------------------------------------------------

    task automatic run_sts48c();
        frame_generator line;
        bit             locked;
        logic [31:0]    count_before;
        logic [31:0]    count_after;
        int             first;
        line = new(1'b0, 1'b0, 13, seed);
        line.add_sts48c(400);
        start_traffic(line, 0, 1'b1, 6.0, locked);
        if (!locked) return;

        // The NDF of frame 0 brought the path up, so frame 4 is the first
        // that may justify. The decrement follows four frames later.
        scoreboard.window_open = 1'b1;
        reg_read(PTR_JUST, count_before);
        quiet_line_frame(3);
        line.justify(0, 1);
        first = line.frame_number + 1;
        quiet_line_frame(first + 3);
        line.justify(0, -1);
        quiet_line_frame(first + 4);
        reg_run = 1'b0;
        wait_line_row(5);
        reg_run = 1'b1;
        reg_cycles(4);
        reg_read(PTR_JUST, count_after);
        if (count_after[15:0] - count_before[15:0] != 16'd2) begin
            fail($sformatf("STS-48c justification counter moved by %0d, expected 2", count_after[15:0] - count_before[15:0]));
        end
        report_checker("sts48c");
        check_pointer_status("sts48c");
        core_reset_at_frame(line);
    endtask

    // Core reset released as line frame N starts. In STM-16 no restart
    // follows it, so only the 32-cycle FIFO busy level keeps the write side
    // clear, and the first A2 word of frame N (12 words on) is lost with it.
    // The core then aligns on frame N+1, and N+2 is the first frame captured.
    task automatic core_reset_at_frame(input frame_generator line);
        logic [31:0] status;
        logic [31:0] stamp_low;
        logic [31:0] stamp_high;
        logic [15:0] bank_base;
        int          stamp = 2 * 3 * line.slots / 4;
        int          target;
        scoreboard.enabled = 1'b0;
        drop_sample = 1'b0;
        reg_run = 1'b0;
        core_rst_n = 1'b0;
        target = line.frame_number + 1;
        wait_line_frame(target);
        core_rst_n = 1'b1;
        quiet_line_frame(target + 3);
        reg_run = 1'b0;
        wait_line_row(1);
        reg_run = 1'b1;
        reg_cycles(4);

        reg_read(CAP_STATUS, status);
        bank_base = status[0] ? CAP_BANK_B : CAP_BANK_A;
        reg_read(bank_base + stamp, stamp_low);
        reg_read(bank_base + stamp + line.slots / 4, stamp_high);
        $display("core reset at frame %0d: %0d frames captured, last %0d", target, status[31:16],
                 {stamp_high[31:24], stamp_low[31:24]});
        if (status[31:16] != 16'd1 || {stamp_high[31:24], stamp_low[31:24]} != 16'(target + 2)) begin
            fail($sformatf("core reset at frame %0d: %0d frames captured, last %0d, expected 1 and %0d",
                           target, status[31:16], {stamp_high[31:24], stamp_low[31:24]}, target + 2));
        end
    endtask

    // ------------------------------------------------------------------------
    // rate: STM-16 to STM-4 and back under traffic
    // ------------------------------------------------------------------------

    // Timeline of a rate switch from the register port: muxes switched,
    // back in frame, and each source path in NORM
    task automatic watch_rate_switch(input bit stm4, input realtime acked_at, input frame_generator line);
        logic [31:0] status;
        realtime     limit = acked_at + 8.0 * FRAME_NS;
        bit          switched = 1'b0;
        bit          out_of_frame = 1'b0;
        bit          in_frame = 1'b0;
        bit          normal[int];
        while ($realtime < limit && !switched) begin
            reg_read(CLKSTAT, status);
            if (status[5:4] == 2'b00 && status[7:6] == (stm4 ? 2'b10 : 2'b01) && status[9:8] == (stm4 ? 2'b10 : 2'b01)) begin
                switched = 1'b1;
                $display("  muxes switched %0.3f frames", ($realtime - acked_at) / FRAME_NS);
                keep_rate_clocks(stm4);
            end
        end
        while ($realtime < limit && !in_frame) begin
            reg_read(LINE_ALARM, status);
            if (status[1]) out_of_frame = 1'b1;
            if (out_of_frame && !status[1]) begin
                in_frame = 1'b1;
                $display("  in frame %0.3f frames", ($realtime - acked_at) / FRAME_NS);
            end else begin
                poll_gap();
            end
        end
        while ($realtime < limit && normal.size() < line.paths.size()) begin
            foreach (line.paths[id]) begin
                if (!normal.exists(id)) begin
                    reg_read(PTR_STATUS + id, status);
                    if (status[1:0] == ST_NORM[1:0]) begin
                        normal[id] = 1'b1;
                        $display("  timeslot %0d NORM at %0d, %0.3f frames", id, status[13:4],
                                 ($realtime - acked_at) / FRAME_NS);
                    end
                end
            end
            if (normal.size() < line.paths.size()) poll_gap();
        end
        reg_run = 1'b0;
    endtask

    // Status polls 0.02 frame apart, with reg_clk held in between
    task automatic poll_gap();
        reg_run = 1'b0;
        #(0.02 * FRAME_NS);
        reg_run = 1'b1;
    endtask

    // Every path of the new line takes the next pointer of the list. In
    // STM-16 the STS-1 paths of lane 3 take odd pointers, so that their
    // acquisition uses the low offset bit.
    task automatic rate_switch(input bit stm4, input real phase, input int pointers[$], output real frames);
        frame_generator line;
        realtime        acked_at;
        realtime        locked_at;
        bit             locked;
        int             groups[$];
        int             offsets[$];
        int             next = 0;

        groups.push_back(2);
        offsets.push_back(0);
        if (!stm4) begin
            groups.push_back(4);
            offsets.push_back(0);
        end
        line = mixed_line(stm4, 1'b0, groups, offsets);
        foreach (line.paths[id]) begin
            int offset = pointers[next % pointers.size()];
            if (!stm4 && id % 4 == 3 && line.paths[id].width == 1) offset = (offset == 782) ? 781 : offset | 1;
            set_offset(line, id, offset);
            next++;
        end

        // The new line starts at the given fraction of its frame
        repeat (int'(phase * line.frame_words)) void'(line.next_word());

        // The restart puts every STM-16 timeslot into LOP, which none of
        // timeslots 12 to 47 reported in STM-4
        if (!stm4) begin
            for (int word = 0; word < 3; word++) reg_write(PATH_STICKY + word, 32'hFFFF);
        end

        start_all_clocks();
        drop_sample = 1'b0;
        reg_write(RATE, {31'h0, stm4});
        acked_at = $realtime;

        // Line and drop bus follow the new rate from the acknowledge on
        generator = line;
        line_stm4 = stm4;
        line_drive = 1'b1;
        drop_stm4 = stm4;
        scoreboard = new(line, 1'b0);
        for (int d = 0; d < 48; d++) begin
            if (line.path_of_slot[d] == d) begin
                scoreboard.add_path(line.paths[d].width, d, d);
            end
        end
        drop_sample = 1'b1;
        fork
            wait_lock(8.0, locked);
            watch_rate_switch(stm4, acked_at, line);
        join
        reg_run = 1'b1;
        reg_cycles(4);
        $display("  first drop_valid %0.3f, first drop_j1 %0.3f frames",
                 (scoreboard.first_valid_time - acked_at) / FRAME_NS, (scoreboard.first_j1_time - acked_at) / FRAME_NS);
        if (!locked) begin
            fail($sformatf("no payload on the drop bus 8 frames after the switch to rate %0d", stm4));
            frames = 99.0;
            return;
        end
        locked_at = 0;
        foreach (scoreboard.paths[p]) begin
            if (scoreboard.paths[p].lock_time > locked_at) locked_at = scoreboard.paths[p].lock_time;
        end
        frames = (locked_at - acked_at) / FRAME_NS;
        foreach (scoreboard.paths[p]) begin
            $display("  drop path %0d first matching J1 %0.3f frames", scoreboard.paths[p].primary,
                     (scoreboard.paths[p].lock_time - acked_at) / FRAME_NS);
        end
        scoreboard.enabled = 1'b1;
        quiet_frames(0.2);
        report_checker($sformatf("rate %0d phase %0.3f", stm4, phase));
        if (!stm4) begin
            for (int word = 0; word < 3; word++) begin
                expect_read(PATH_STICKY + word, 32'hFFFF, 32'hFFFF, "path alarm sticky after the restart");
            end
        end
        $display("switch to rate %0d at phase %0.3f: %0.3f frames", stm4, phase, frames);
    endtask

    task automatic run_rate();
        frame_generator line;
        bit             locked;
        real            frames;
        real            worst = 0.0;
        real            back;
        int             across[$];

        // STS-3c groups 2 and 4 in STM-16, group 2 in STM-4, same timeslots
        keep_rate_clocks(1'b0);
        line = mixed_line(1'b0, 1'b0, '{2, 4}, '{0, 782});
        start_traffic(line, -1, 1'b0, 6.0, locked);
        if (!locked) return;
        scoreboard.window_open = 1'b1;
        quiet_frames(0.2);
        report_checker("rate, before the switch");

        // Each switch gives every path its own pointer, most with the J1 in
        // rows 0 to 2. The STM-4 line's frame starts as the switch is
        // acknowledged, 0.008 frame after it, and 0.28 and 0.8 frame before
        // it. A frame that starts on A1 at the acknowledge is missed by the
        // restarted framer.
        for (int p = 0; p < 48; p++) across.push_back((p * 307) % 783);
        rate_switch(1'b1, 0.0, '{540, 600, 650, 700, 732, 735, 782, 0, 560, 690}, frames);
        if (frames > worst) worst = frames;
        rate_switch(1'b0, 0.0, across, back);
        if (back > 5.0) fail($sformatf("rate change back to STM-16 took %0.3f frames", back));
        rate_switch(1'b1, 0.992, '{732, 700, 600, 540, 650, 735, 0, 782, 590, 620}, frames);
        if (frames > worst) worst = frames;

        // Short STM-16 stints without traffic, then two more phases
        for (int round = 0; round < 2; round++) begin
            drop_sample = 1'b0;
            line_drive = 1'b0;
            start_all_clocks();
            set_rate(1'b0);
            if (round == 0) begin
                rate_switch(1'b1, 0.28, '{735, 540, 600, 650, 700, 732, 782, 0, 680, 570}, frames);
            end else begin
                rate_switch(1'b1, 0.8, '{600, 0, 782, 540, 650, 700, 732, 735, 300, 100}, frames);
            end
            if (frames > worst) worst = frames;
        end
        $display("FIGURE rate_change_frames %0.3f", worst);
        if (worst > 5.0) fail($sformatf("rate change took %0.3f STM-4 frames", worst));
    endtask

    // ------------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------------

    task automatic pulse_reset(input int domain, input int cycles);
        case (domain)
            0: core_rst_n = 1'b0;
            1: line_rst_n = 1'b0;
            default: reg_rst_n = 1'b0;
        endcase
        reg_cycles(cycles);
        core_rst_n = 1'b1;
        line_rst_n = 1'b1;
        reg_rst_n = 1'b1;
    endtask

    // One access with a reset pulse of one domain at a chosen cycle
    task automatic access_under_reset(input int domain, input int position, input bit write,
                                      input logic [15:0] address, input logic [31:0] data,
                                      output logic [31:0] read_data, output bit acked);
        fork
            host_access(write, address, data, read_data, acked, 2000);
            begin
                @(negedge reg_clk);
                repeat (position) @(negedge reg_clk);
                pulse_reset(domain, 3);
            end
        join
    endtask

    // Watches the drop bus from a break in the line words until the H1 of a
    // given line frame, the first at which three pointers read on the frame
    // found again can give NORM. No path may start before it.
    task automatic watch_drop_idle(input int first_norm, output bit early, output string seen);
        bit    started = 1'b0;
        string text;
        fork
            begin
                fork
                    begin
                        wait (drop_valid != 4'h0);
                        started = 1'b1;
                        text = $sformatf("drop_valid %h in line frame %0d row %0d", drop_valid,
                                         generator.frame_number, generator.line_row());
                    end
                join_none
                reg_run = 1'b0;
                while (generator.frame_number < first_norm || generator.line_row() < 3) @(line_rows);
                disable fork;
            end
        join
        early = started;
        seen = text;
        reg_run = 1'b1;
        reg_cycles(4);
    endtask

    // Line reset alone from a chosen row, released before the H1 row, so
    // that the hunting framer's words pass the H1 position before the
    // framer finds the frame again
    task automatic line_reset_in_traffic(input int start_row, input real frames);
        int    first_norm;
        int    release_row;
        bit    early;
        string seen;
        reg_run = 1'b0;
        wait_line_row(start_row);
        line_rst_n = 1'b0;
        #(frames * FRAME_NS);
        line_rst_n = 1'b1;
        first_norm = generator.frame_number + 3;
        release_row = generator.line_row();
        scoreboard.resync_all();
        watch_drop_idle(first_norm, early, seen);
        if (early) begin
            fail($sformatf("line reset of %0.3f frames released in row %0d: %s, before the H1 of line frame %0d",
                           frames, release_row, seen, first_norm));
        end
    endtask

    task automatic run_resets();
        frame_generator line;
        bit             locked;
        bit             acked;
        bit             error;
        logic [31:0]    data;
        string          names[3] = '{"core", "line", "reg"};

        // STM-4, so that a lost rate bit shows
        set_rate(1'b1);
        line = mixed_line(1'b1, 1'b0, '{3}, '{400});
        start_traffic(line, 1, 1'b0, 6.0, locked);
        if (!locked) return;
        quiet_frames(0.2);

        // Reg reset alone leaves rate and traffic alone
        pulse_reset(2, 4);
        reg_cycles(4);
        expect_read(RATE, 32'h1, 32'h1, "rate after reg reset");
        expect_read(CLKSTAT, 32'h3C0, 32'h280, "clock muxes after reg reset");
        quiet_frames(0.5);
        report_checker("reg reset in traffic");

        // Core reset alone, with the reg domain serving during it
        scoreboard.enabled = 1'b0;
        core_rst_n = 1'b0;
        expect_read(ID, 32'hFFFFFFFF, ID_VALUE, "identification in core reset");
        expect_read(HOSTSTAT, 32'h2, 32'h2, "core in reset flag");
        reg_cycles(10);
        core_rst_n = 1'b1;
        reg_cycles(20);
        expect_read(PROV, 32'h3, 32'h0, "provisioning after core reset");
        take_error(error);
        if (error) fail("access error 20 cycles after the core reset ended");
        scoreboard.resync_all();
        provision(line, 1'b0);
        load_map(active_map, line.slots);
        take_error(error);
        if (error) fail("access error while provisioning after the core reset");
        reg_run = 1'b0;
        wait_lock(6.0, locked);
        reg_run = 1'b1;
        reg_cycles(4);
        if (!locked) fail("traffic not back after core reset");
        scoreboard.enabled = 1'b1;
        quiet_frames(0.3);
        report_checker("core reset");

        // Line reset alone, with core registers served during it
        scoreboard.enabled = 1'b0;
        line_rst_n = 1'b0;
        expect_read(PROV, 32'h3, 32'h0, "core register in line reset");
        expect_read(HOSTSTAT, 32'h4, 32'h4, "line in reset flag");
        reg_cycles(10);
        line_rst_n = 1'b1;
        scoreboard.resync_all();
        reg_run = 1'b0;
        wait_lock(6.0, locked);
        reg_run = 1'b1;
        reg_cycles(4);
        if (!locked) fail("traffic not back after line reset");
        scoreboard.enabled = 1'b1;
        quiet_frames(0.3);
        report_checker("line reset");

        // Line resets of 2 us to 1.2 frames, released before H1
        begin
            scoreboard.enabled = 1'b0;
            line_reset_in_traffic(1, 0.016);
            line_reset_in_traffic(6, 0.5);
            line_reset_in_traffic(0, 1.2);
            reg_run = 1'b0;
            wait_lock(3.0, locked);
            reg_run = 1'b1;
            reg_cycles(4);
            if (!locked) fail("traffic not back after the line resets");
            scoreboard.enabled = 1'b1;
            quiet_frames(0.3);
            report_checker("line resets before H1");
        end
        scoreboard.enabled = 1'b0;
        drop_sample = 1'b0;
        line_drive = 1'b0;

        // Scratch words in data memory
        for (int index = 0; index < 64; index++) begin
            reg_write(DMEM + 16'h40 + index, 32'h0);
        end

        // Each reset at every cycle of one access
        for (int domain = 0; domain < 3; domain++) begin
            for (int position = 0; position < 20; position++) begin
                logic [15:0] address = DMEM + 16'h40 + position;
                logic [31:0] value = {8'hA5, domain[3:0], 4'h0, position[7:0], 8'h5A};
                logic [31:0] stored;
                access_under_reset(domain, position, 1'b1, address, value, data, acked);
                if (!acked) begin
                    fail($sformatf("%s reset at cycle %0d: write never completed", names[domain], position));
                    continue;
                end
                reg_cycles(6);
                take_error(error);
                reg_read(address, stored);
                if (!error && stored != value) begin
                    fail($sformatf("%s reset at cycle %0d: write acknowledged without error but %04h holds %08h",
                                   names[domain], position, address, stored));
                end
                if (stored != value && stored != 32'h0) begin
                    fail($sformatf("%s reset at cycle %0d: %04h holds %08h", names[domain], position, address, stored));
                end
                access_under_reset(domain, position, 1'b0, address, 32'h0, data, acked);
                reg_cycles(6);
                take_error(error);
                if (!acked) begin
                    fail($sformatf("%s reset at cycle %0d: read never completed", names[domain], position));
                end else if (!error && data != stored) begin
                    fail($sformatf("%s reset at cycle %0d: read of %04h gave %08h, holds %08h",
                                   names[domain], position, address, data, stored));
                end
                reg_write(address, 32'h0);
            end
        end

        // No write may land on an address that was not given
        for (int index = 0; index < 64; index++) begin
            expect_read(DMEM + 16'h40 + index, 32'hFFFFFFFF, 32'h0, "scratch word after the reset sweep");
        end

        // Access in the first cycle after each reset ends
        reg_write(DMEM + 16'h20, 32'h1234_5678);
        for (int domain = 0; domain < 3; domain++) begin
            case (domain)
                0: core_rst_n = 1'b0;
                1: line_rst_n = 1'b0;
                default: reg_rst_n = 1'b0;
            endcase
            reg_cycles(5);
            fork
                begin
                    @(negedge reg_clk);
                    core_rst_n = 1'b1;
                    line_rst_n = 1'b1;
                    reg_rst_n = 1'b1;
                end
                host_access(1'b0, DMEM + 16'h20, 32'h0, data, acked, 2000);
            join
            take_error(error);
            if (!acked) begin
                fail($sformatf("access right after the %s reset never completed", names[domain]));
            end else if (!error && data != 32'h1234_5678) begin
                fail($sformatf("access right after the %s reset read %08h", names[domain], data));
            end
            expect_read(ID, 32'hFFFFFFFF, ID_VALUE, $sformatf("identification after the %s reset", names[domain]));
        end

        // A write to a core held in reset ends at once with the error and
        // never lands, even when the reset ends just after it
        reg_write(DMEM + 16'h21, 32'hCAFE_0001);
        reg_write(DMEM + 16'h22, 32'h0);
        for (int release_at = 0; release_at <= 4; release_at += 2) begin
            core_rst_n = 1'b0;
            reg_cycles(4);
            fork
                host_access(1'b1, DMEM + 16'h22, 32'hBAD0_0000 | release_at, data, acked, 2000);
                begin
                    reg_cycles(release_at);
                    core_rst_n = 1'b1;
                end
            join
            take_error(error);
            if (!acked || !error) fail($sformatf("write in core reset released at %0d: ack %0b error %0b", release_at, acked, error));
            wait_core_ready();
            expect_read(DMEM + 16'h22, 32'hFFFFFFFF, 32'h0, $sformatf("write in core reset released at %0d", release_at));
            expect_read(DMEM + 16'h21, 32'hFFFFFFFF, 32'hCAFE_0001, "neighbour of the dropped write");
        end

        // The core clock stops unseen by the host port, and comes back around
        // the 256-cycle timeout. A racing write may or may not land, but the
        // next access must get its own answer and no other word may change.
        // The last point lets the previous acknowledge fall before the clock
        // stops, so the write reaches the core's synchronizers, and brings the
        // clock back 16 cycles after the timeout. The core then sees the
        // request with its cancel and must drop the write. The line clock
        // stays stopped.
        stop_clock(3, 1'b0, 1'b0);
        for (int release_at = 236; release_at <= 272; release_at += (release_at < 258) ? 2 : 14) begin
            logic [31:0] value = 32'hBAD0_0000 | release_at;
            logic [31:0] stale;
            logic [31:0] stored;
            bit          read_error;
            reg_write(DMEM + 16'h22, 32'h0);
            if (release_at > 258) reg_cycles(16);
            stop_clock(1, 1'b0, release_at[1]);
            fork
                begin
                    host_access(1'b1, DMEM + 16'h22, value, data, acked, 2000);
                    take_error(error);
                    host_access(1'b0, DMEM + 16'h21, 32'h0, stale, acked, 2000);
                    take_error(read_error);
                end
                begin
                    reg_cycles(release_at);
                    stop_clock(1, 1'b1, 1'b0);
                end
            join
            wait_core_ready();
            reg_read(DMEM + 16'h22, stored);
            reg_read(DMEM + 16'h21, data);
            $display("timeout race at %0d: write error %0b, next read %08h error %0b, 3022 holds %08h, 3021 holds %08h",
                     release_at, error, stale, read_error, stored, data);
            if (!acked) fail($sformatf("read after the timeout race at %0d never completed", release_at));
            if (!read_error && stale != 32'hCAFE_0001) begin
                fail($sformatf("read after the timeout race at %0d returned %08h", release_at, stale));
            end
            if (!error && stored != value) fail($sformatf("timeout race at %0d: write without error did not land", release_at));
            if (release_at > 258 && (!error || stored != 32'h0)) begin
                fail($sformatf("write cancelled before the core clock returned at %0d: error %0b, 3022 holds %08h",
                               release_at, error, stored));
            end
            if (stored != value && stored != 32'h0) fail($sformatf("timeout race at %0d: 3022 holds %08h", release_at, stored));
            if (data != 32'hCAFE_0001) fail($sformatf("timeout race at %0d changed a word it was not given", release_at));
        end
        stop_clock(3, 1'b1, 1'b0);
        expect_read(RATE, 32'h1, 32'h1, "rate after the reset sweeps");
    endtask

    // ------------------------------------------------------------------------
    // clocks: each source stopped while selected
    // ------------------------------------------------------------------------

    task automatic stop_clock(input int source, input bit run, input logic level);
        case (source)
            0: begin sys78_level = level; sys78_run = run; end
            1: begin bp19_level = level; bp19_run = run; end
            2: begin rx78_level = level; rx78_run = run; end
            default: begin rx19_level = level; rx19_run = run; end
        endcase
    endtask

    // Waits for reg_ack of a request already raised and lowers the request
    task automatic finish_access(input int limit, output logic [31:0] read_data, output bit acked,
                                 output int cycles);
        acked = 1'b0;
        read_data = 32'h0;
        for (cycles = 1; cycles <= limit; cycles++) begin
            @(negedge reg_clk);
            if (reg_ack) begin
                acked = 1'b1;
                read_data = reg_rdata;
                break;
            end
        end
        reg_req = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Reg reset against a late core acknowledge
    // ------------------------------------------------------------------------

    // sys78_clk stops just after a read is answered, so the core still holds
    // its acknowledge. A write held through a reg reset must then time out
    // with the error rather than take that acknowledge.
    task automatic reg_reset_with_ack_held();
        logic [31:0] data;
        bit          acked;
        bit          error;
        int          cycles;

        set_rate(1'b0);
        reg_write(IRQ_EN, 32'h3);
        reg_write(MCU_IRQ_EN, 32'h0);
        take_error(error);

        // Read, clock stopped low at its reg_ack
        @(negedge reg_clk);
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = IRQ_EN;
        @(posedge reg_ack);
        stop_clock(0, 1'b0, 1'b0);
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_cycles(50);

        // Write held through the reset
        reg_req   = 1'b1;
        reg_we    = 1'b1;
        reg_addr  = MCU_IRQ_EN;
        reg_wdata = 32'h5;
        reg_rst_n = 1'b0;
        #(200);
        reg_rst_n = 1'b1;
        finish_access(400, data, acked, cycles);
        take_error(error);
        if (!acked) fail("write after a reg reset with sys78_clk stopped never completed");
        if (acked && (!error || cycles < 256)) begin
            fail($sformatf("write after a reg reset with sys78_clk stopped: reg_ack %0d cycles after the release, error %0b",
                           cycles, error));
        end

        // The core drops the write, and the next access gets its own answer
        stop_clock(0, 1'b1, 1'b0);
        reg_cycles(20);
        expect_read(MCU_IRQ_EN, 32'h7, 32'h0, "write timed out with sys78_clk stopped");
        expect_read(IRQ_EN, 32'h7, 32'h3, "read after sys78_clk returned");
        take_error(error);
        if (error) fail("error after sys78_clk returned");
    endtask

    // sys78_clk stops low once the core may have taken a read but before it
    // answers, so the core sees neither the reg reset nor the request fall.
    // A write held through the reset must be performed once the clock
    // returns, before the host timeout. The stop point is swept over the
    // core's handling of the read, and the clock returns 0.8 to 7.55 us after
    // the release. Every other round adds a second reset while the clock is
    // still stopped, so a bit that merely alternates with each start of a
    // core access cannot tell the write's answer from the read's.
    task automatic reg_reset_with_read_taken();
        logic [31:0] data;
        logic [31:0] stored;
        bit          acked;
        bit          error;
        int          cycles;
        int          fewest = 1000;
        int          most = 0;

        set_rate(1'b0);
        reg_write(IRQ_EN, 32'h6);
        for (int point = 0; point < 10; point++) begin
            real   stop_after = 144.0 + 4.0 * point;
            real   restart_after = 800.0 + 750.0 * point;
            string what = $sformatf("write after a reg reset, sys78_clk stopped %0.0f ns into a read", stop_after);

            reg_write(MCU_IRQ_EN, 32'h0);

            // Read, clock stopped before its answer
            @(negedge reg_clk);
            reg_req  = 1'b1;
            reg_we   = 1'b0;
            reg_addr = IRQ_EN;
            @(posedge reg_clk);
            #(stop_after);
            stop_clock(0, 1'b0, 1'b0);
            #(1000);

            // Write held through the reset, clock back before the timeout
            @(negedge reg_clk);
            reg_req = 1'b0;
            @(negedge reg_clk);
            reg_req   = 1'b1;
            reg_we    = 1'b1;
            reg_addr  = MCU_IRQ_EN;
            reg_wdata = 32'h2;
            reg_rst_n = 1'b0;
            #(200);
            reg_rst_n = 1'b1;
            fork
                finish_access(300, data, acked, cycles);
                begin
                    if (point % 2 == 1) begin
                        #(400);
                        reg_rst_n = 1'b0;
                        #(200);
                        reg_rst_n = 1'b1;
                        #(restart_after - 600.0);
                    end else begin
                        #(restart_after);
                    end
                    stop_clock(0, 1'b1, 1'b0);
                end
            join

            take_error(error);
            reg_read(MCU_IRQ_EN, stored);
            if (!acked || error || stored[2:0] != 3'h2) begin
                fail($sformatf("%s: ack %0b after %0d cycles, error %0b, MCU_IRQ_EN %0h",
                               what, acked, cycles, error, stored[2:0]));
            end
            expect_read(IRQ_EN, 32'h7, 32'h6, $sformatf("%s: next read", what));
            if (cycles < fewest) fewest = cycles;
            if (cycles > most) most = cycles;
        end
        $display("write after a reg reset with a read taken: reg_ack %0d to %0d cycles after the release",
                 fewest, most);
        reg_write(MCU_IRQ_EN, 32'h0);
    endtask

    // A short reg reset meets a core read near its answer. The write raised
    // just after it must be performed, without the error. The reset falls
    // just after a bp19_clk edge, so that the core sees reg_busy_rst as late
    // as it can, and the sweep moves it against reg_clk.
    task automatic reg_reset_during_core_read();
        logic [31:0] data;
        logic [31:0] stored;
        bit          acked;
        bit          error;
        int          cycles;

        set_rate(1'b1);
        keep_rate_clocks(1'b1);
        for (int position = 8; position <= 11; position++) begin
            for (int width = 5; width <= 10; width += 5) begin
                string what = $sformatf("write after a reg reset %0d cycles into a read, %0d ns", position, width);

                reg_write(MCU_IRQ_EN, 32'h0);
                reg_cycles(8);

                // Read, reset before its reg_ack
                reg_req  = 1'b1;
                reg_we   = 1'b0;
                reg_addr = IRQ_EN;
                repeat (position) @(posedge reg_clk);
                @(posedge bp19_clk);
                #(1);
                reg_rst_n = 1'b0;
                reg_req   = 1'b0;
                #(width);
                reg_rst_n = 1'b1;

                // Write from the next edge
                @(reg_clk);
                reg_req   = 1'b1;
                reg_we    = 1'b1;
                reg_addr  = MCU_IRQ_EN;
                reg_wdata = 32'h5;
                finish_access(400, data, acked, cycles);
                take_error(error);
                reg_read(MCU_IRQ_EN, stored);
                if (!acked || error || stored[2:0] != 3'h5) begin
                    fail($sformatf("%s: ack %0b after %0d cycles, error %0b, MCU_IRQ_EN %0h",
                                   what, acked, cycles, error, stored[2:0]));
                end
            end
        end
        reg_write(MCU_IRQ_EN, 32'h0);
    endtask

    // The core clock stops in traffic for 2 us from row 1 while the line runs
    // on, so the FIFO fills and refuses words. The pointers must be read
    // again only from the next fmark, so every path keeps its offset.
    task automatic core_clock_gap();
        scoreboard.enabled = 1'b0;
        rx19_period = bp19_period;
        line_follow = 1'b0;
        reg_run = 1'b0;
        wait_line_row(1);
        stop_clock(1, 1'b0, 1'b0);
        #(2000);
        stop_clock(1, 1'b1, 1'b0);
        line_follow = 1'b1;
        wait_line_frame(generator.frame_number + 1);
        wait_line_row(5);
        reg_run = 1'b1;
        reg_cycles(4);
        check_pointer_status("core clock stopped for 2 us");
    endtask

    // The line clock stops in traffic for 2 us from row 1, so the FIFO runs
    // empty and sends idle words, which put every path into AIS. reg_clk is
    // held, so the clock is never flagged absent and the line tree loses no
    // edge. The framer keeps its frame, and the words after the gap must be
    // placed only from its next fmark.
    task automatic line_clock_gap();
        int    first_norm;
        bit    early;
        string seen;
        scoreboard.enabled = 1'b0;
        reg_run = 1'b0;
        wait_line_row(1);
        stop_clock(3, 1'b0, 1'b0);
        #(2000);
        stop_clock(3, 1'b1, 1'b0);
        first_norm = generator.frame_number + 3;
        watch_drop_idle(first_norm, early, seen);
        if (early) fail($sformatf("line clock stopped for 2 us: %s, before the H1 of line frame %0d", seen, first_norm));
    endtask

    task automatic run_clocks();
        logic [31:0] status;
        bit          acked;
        bit          error;
        logic [31:0] data;
        string       names[4] = '{"sys78_clk", "bp19_clk", "rx78_clk", "rx19_clk"};

        reg_write(REGIRQ_EN, 32'h1);
        for (int source = 0; source < 4; source++) begin
            for (int level = 0; level < 2; level++) begin
                bit stm4 = source[0];
                string what = $sformatf("%s stopped %s", names[source], level ? "high" : "low");

                set_rate(stm4);
                reg_write(REGIRQ_STAT, 32'h1);
                reg_write(IRQ_EN, 32'h5);
                stop_clock(source, 1'b0, level[0]);
                reg_cycles(40);

                reg_read(CLKSTAT, status);
                if (status[source] != 1'b1) fail($sformatf("%s: absent flag not set, CLKSTAT %03h", what, status[9:0]));
                if (!reg_irq) fail($sformatf("%s: no clock event interrupt", what));

                // A core access with the core clock gone ends in an error
                if (source < 2) begin
                    host_access(1'b0, IRQ_EN, 32'h0, data, acked, 400);
                    take_error(error);
                    if (!acked) fail($sformatf("%s: core access hung", what));
                    if (acked && !error) fail($sformatf("%s: core access completed without a clock", what));
                end

                // Switch away and use the core
                reg_write(RATE, {31'h0, ~stm4});
                for (int poll = 0; poll < 50; poll++) begin
                    reg_read(CLKSTAT, status);
                    if (status[5:4] == 2'b00) break;
                end
                if (status[5:4] != 2'b00) fail($sformatf("%s: switch away still pending, CLKSTAT %03h", what, status[9:0]));
                if (source < 2 && status[7:6] != (stm4 ? 2'b01 : 2'b10)) begin
                    fail($sformatf("%s: core not on the other clock, CLKSTAT %03h", what, status[9:0]));
                end
                if (source >= 2 && status[9:8] != (stm4 ? 2'b01 : 2'b10)) begin
                    fail($sformatf("%s: line not on the other clock, CLKSTAT %03h", what, status[9:0]));
                end
                reg_write(IRQ_EN, 32'h3);
                expect_read(IRQ_EN, 32'h7, 32'h3, $sformatf("%s: core register after the switch", what));
                take_error(error);
                if (error) fail($sformatf("%s: error after the switch", what));

                // Restart and confirm the flag clears
                stop_clock(source, 1'b1, level[0]);
                reg_cycles(40);
                reg_read(CLKSTAT, status);
                if (status[3:0] != 4'h0) fail($sformatf("%s: absent flags %h after restart", what, status[3:0]));
                reg_write(REGIRQ_STAT, 32'h1);
                reg_cycles(4);
                if (reg_irq) fail($sformatf("%s: clock interrupt did not clear", what));
            end
        end

        reg_reset_with_ack_held();
        reg_reset_with_read_taken();
        reg_reset_during_core_read();

        // Traffic after all the switching
        begin
            frame_generator line;
            bit             locked;
            set_rate(1'b1);
            keep_rate_clocks(1'b1);
            line_follow = 1'b1;
            line = mixed_line(1'b1, 1'b0, '{2}, '{100});
            start_traffic(line, 0, 1'b0, 6.0, locked);
            quiet_frames(0.4);
            report_checker("traffic after clock loss");
        end

        // Breaks in the line words: the FIFO run full, then run empty
        begin
            bit locked;
            core_clock_gap();
            line_clock_gap();
            scoreboard.resync_all();
            reg_run = 1'b0;
            wait_lock(3.0, locked);
            reg_run = 1'b1;
            reg_cycles(4);
            if (!locked) fail("traffic not back after the FIFO ran full and empty");
            scoreboard.enabled = 1'b1;
            quiet_frames(0.3);
            report_checker("traffic after the FIFO ran full and empty");
        end
    endtask

    // ------------------------------------------------------------------------
    // pointers: pointer events while out of frame, then LOF
    // ------------------------------------------------------------------------

    // Every justifying path also gets a justification pattern one to three
    // frames after its last justification or NDF, which must be refused.
    // Timeslots 0 and 2 justify only here, so that slot 0 of lanes 0 and 2
    // is reached as well.
    task automatic early_justifications(input frame_generator line, input int round, input int moved);
        line.justify(0, round ? -1 : 1);
        line.justify(2, round ? 1 : -1);
        if (round == 0) begin
            line.early_justify(moved, 1, 1);
            line.early_justify(0, -1, 1);
            line.early_justify(3, -1, 2);
            line.early_justify(4, 1, 2);
            line.early_justify(2, 1, 2);
            line.early_justify(1, 1, 3);
            line.early_justify(6, 1, 3);
            line.early_justify(8, -1, 3);
        end else begin
            line.early_justify(1, 1, 1);
            line.early_justify(8, 1, 1);
            line.early_justify(2, -1, 1);
            line.early_justify(6, -1, 2);
            line.early_justify(0, 1, 2);
            line.early_justify(3, 1, 3);
            line.early_justify(4, -1, 3);
        end
    endtask

    task automatic run_pointers();
        frame_generator line;
        bit             locked;
        logic [31:0]    count_before[8];
        logic [31:0]    count_after;
        logic [31:0]    alarmed_count;
        logic [31:0]    status;
        logic [31:0]    b3_under_lof[12];
        int             ais_before[$];
        int             watched[8] = '{3, 4, 8, 6, 1, 0, 2, 7};
        int             expected;
        int             lost = 10;
        int             alarmed = 11;
        int             moved = 7;
        realtime        lost_at;
        realtime        found_at;

        set_rate(1'b1);
        rx19_period = 51.438;
        line = mixed_line(1'b1, 1'b0, '{1}, '{200});
        start_traffic(line, 0, 1'b0, 6.0, locked);
        if (!locked) return;
        quiet_frames(0.5);
        for (int index = 0; index < 8; index++) begin
            reg_read(PTR_JUST + watched[index], count_before[index]);
        end
        reg_write(PATH_STICKY, 32'hFFF);
        reg_write(LINE_STICKY, 32'h7);
        reg_write(IRQ_STAT, 32'h7);
        reg_write(IRQ_EN, 32'h1);
        reg_write(REGIRQ_EN, 32'h2);
        reg_cycles(20);
        if (reg_irq) fail("interrupt raised before any alarm");

        // Framing bytes errored from the next frame on. The payload keeps its
        // alignment, so the pointer cases below run out of frame until LOF.
        line.corrupt_framing(1000000);
        wait_line_frame(line.frame_number + 1);
        lost_at = $realtime;

        // New pointer with NDF, lost pointer and path AIS, while others justify
        scoreboard.path_at(map_of(moved)).ignore = 1'b1;
        scoreboard.path_at(map_of(lost)).ignore = 1'b1;
        scoreboard.path_at(map_of(alarmed)).ignore = 1'b1;
        line.new_pointer(moved, 650);
        line.set_invalid(lost, 1'b1);
        line.set_ais(alarmed, 1'b1);

        // Justifications four frames apart, line fast then slow
        for (int round = 0; round < 2; round++) begin
            if (round == 1) rx19_period = 51.442;
            line.justify(3, 1);
            line.justify(4, -1);
            line.justify(1, round ? -1 : 1);
            line.justify(8, round ? -1 : 1);
            line.justify(6, -1);
            early_justifications(line, round, moved);
            if (round == 0) begin
                hold_host_clock(lost_at, 2.6);
                expect_read(LINE_ALARM, 32'h6, 32'h0, "in frame after three errored framing patterns");
                hold_host_clock(lost_at, 3.6);
                expect_read(LINE_ALARM, 32'h6, 32'h2, "OOF after four errored framing patterns");
                expect_read(LINE_STICKY, 32'h6, 32'h2, "OOF sticky without LOF");
                if (!reg_irq) fail("no interrupt for OOF");
                hold_host_clock(lost_at, 4.1);
            end else begin
                scoreboard.path_at(map_of(moved)).ignore = 1'b0;
                hold_host_clock(lost_at, 8.2);
            end
        end

        // No offset is needed from here on
        line_follow = 1'b1;

        // Eight invalid pointers have arrived by row 6
        wait_line_row(6);
        check_pointer_status("in LOP and AIS, after justifications");
        for (int index = 0; index < 8; index++) begin
            expected = (watched[index] == moved) ? 0 : 2;
            reg_read(PTR_JUST + watched[index], count_after);
            if (count_after[15:0] - count_before[index][15:0] != expected) begin
                fail($sformatf("timeslot %0d justification count moved by %0d, expected %0d",
                               watched[index], count_after[15:0] - count_before[index][15:0], expected));
            end
        end
        reg_read(PTR_STATUS + lost, status);
        $display("status of timeslot %0d %08h, of timeslot %0d:", lost, status, alarmed);
        reg_read(PTR_STATUS + alarmed, status);
        $display("  %08h", status);
        expect_read(LOP_P, 32'hFFF, 32'h1 << lost, "LOP bits");
        expect_read(AIS_P, 32'hFFF, 32'h1 << alarmed, "AIS bits");
        expect_read(PATH_STICKY, (32'h1 << lost) | (32'h1 << alarmed), (32'h1 << lost) | (32'h1 << alarmed),
                    "path alarm sticky");

        // Drop timeslots of the failed paths carry AIS. The drop side may turn
        // to AIS within a frame, so the payload is judged from the first AIS
        // pointer on.
        begin
            drop_path lost_path = scoreboard.path_at(map_of(lost));
            drop_path alarmed_path = scoreboard.path_at(map_of(alarmed));
            int       lost_ais = lost_path.ais_frames;
            int       alarmed_ais = alarmed_path.ais_frames;
            realtime  limit = $realtime + 1.5 * FRAME_NS;
            lost_path.expect_traffic = 1'b0;
            alarmed_path.expect_traffic = 1'b0;
            while ((lost_path.ais_frames == lost_ais || alarmed_path.ais_frames == alarmed_ais) && $realtime < limit) begin
                #(1000);
            end
            lost_path.ignore = 1'b0;
            alarmed_path.ignore = 1'b0;
            quiet_frames(0.6);
        end

        // Recovery: three equal pointers leave LOP, the NDF leaves AIS at once.
        // The drop paths may send AIS until the interchanger starts them again,
        // and every byte is checked from their first J1 on.
        for (int index = 0; index < 2; index++) begin
            drop_path path = scoreboard.path_at(map_of(index ? alarmed : lost));
            path.expect_traffic = 1'b1;
            path.returning = 1'b1;
        end
        reg_read(PTR_JUST + alarmed, alarmed_count);
        line.set_invalid(lost, 1'b0);
        line.set_ais(alarmed, 1'b0);
        line.early_justify(alarmed, -1, 2);
        quiet_frames(4.0);
        wait_line_row(6);
        check_pointer_status("after recovery");
        reg_read(PTR_JUST + alarmed, count_after);
        if (count_after[15:0] != alarmed_count[15:0]) begin
            fail($sformatf("timeslot %0d took a justification two frames after its NDF", alarmed));
        end
        expect_read(LOP_P, 32'hFFF, 32'h0, "LOP bits after recovery");
        expect_read(AIS_P, 32'hFFF, 32'h0, "AIS bits after recovery");
        if (scoreboard.path_at(map_of(lost)).lock_count < 2 || scoreboard.path_at(map_of(alarmed)).lock_count < 2 ||
            scoreboard.path_at(map_of(moved)).lock_count < 2) begin
            fail($sformatf("recovered paths not back on the drop bus, lock counts %0d %0d %0d",
                           scoreboard.path_at(map_of(lost)).lock_count,
                           scoreboard.path_at(map_of(alarmed)).lock_count,
                           scoreboard.path_at(map_of(moved)).lock_count));
        end
        report_checker("pointers");

        // LOF 24 frames after OOF, with every drop path in AIS
        hold_host_clock(lost_at, 26.6);
        expect_read(LINE_ALARM, 32'h6, 32'h2, "no LOF 23.6 frames after OOF");
        report_checker("traffic out of frame");
        foreach (scoreboard.paths[p]) scoreboard.paths[p].ignore = 1'b1;
        hold_host_clock(lost_at, 27.6);
        expect_read(LINE_ALARM, 32'h6, 32'h6, "LOF 24 frames after OOF");
        expect_read(LINE_STICKY, 32'h6, 32'h6, "LOF sticky");
        for (int t = 0; t < 12; t++) reg_read(B3_COUNT + t, b3_under_lof[t]);
        foreach (scoreboard.paths[p]) begin
            scoreboard.paths[p].expect_traffic = 1'b0;
            ais_before.push_back(scoreboard.paths[p].ais_frames);
        end
        hold_host_clock(lost_at, 28.8);
        foreach (scoreboard.paths[p]) begin
            if (scoreboard.paths[p].ais_frames == ais_before[p]) begin
                fail($sformatf("drop path %0d sends no AIS pointer under LOF", scoreboard.paths[p].primary));
            end
        end

        // Framing back: in frame after two patterns, LOF kept 24 frames more
        line.corrupt_framing(0);
        wait_line_frame(line.frame_number + 1);
        found_at = $realtime;
        hold_host_clock(found_at, 0.6);
        expect_read(LINE_ALARM, 32'h6, 32'h6, "OOF after one good framing pattern");
        hold_host_clock(found_at, 1.5);
        expect_read(LINE_ALARM, 32'h6, 32'h4, "in frame after two good framing patterns, LOF kept");
        drop_sample = 1'b0;
        hold_host_clock(found_at, 24.6);
        expect_read(LINE_ALARM, 32'h6, 32'h4, "LOF 23.6 frames in frame");

        // Every path is in AIS under LOF, so none marks its POH and no B3
        // is checked, although the line has been in frame for 23 frames.
        for (int t = 0; t < 12; t++) begin
            expect_read(B3_COUNT + t, 32'hFFFF, b3_under_lof[t], $sformatf("B3 count of timeslot %0d in AIS", t));
        end
        hold_host_clock(found_at, 25.5);
        expect_read(LINE_ALARM, 32'h6, 32'h0, "LOF cleared 24 frames in frame");
        if (!reg_irq) fail("line alarm interrupt lost while the host clock was held");

        // Traffic back after LOF
        scoreboard.enabled = 1'b0;
        foreach (scoreboard.paths[p]) begin
            scoreboard.paths[p].ignore = 1'b0;
            scoreboard.paths[p].expect_traffic = (scoreboard.paths[p].source >= 0);
        end
        scoreboard.resync_all();
        drop_sample = 1'b1;
        reg_run = 1'b0;
        wait_lock(6.0, locked);
        reg_run = 1'b1;
        reg_cycles(4);
        if (!locked) fail("traffic not back after LOF");
        scoreboard.enabled = 1'b1;
        quiet_frames(0.3);
        report_checker("traffic after LOF");
    endtask

    function automatic void set_offset(input frame_generator line, input int id, input int offset);
        line.paths[id].offset = offset;
        line.paths[id].ndf_offset = offset;
    endfunction

    // Drop timeslot that carries a source timeslot under the current map
    function automatic int map_of(int source);
        foreach (scoreboard.paths[p]) begin
            if (scoreboard.paths[p].source == source) return scoreboard.paths[p].primary;
        end
        return 0;
    endfunction

    // ------------------------------------------------------------------------
    // overhead: parity errors, POH capture and loss of signal
    // ------------------------------------------------------------------------

    task automatic read_capture(input int frame, output bit found, output logic [15:0] bank_base);
        logic [31:0] status;
        logic [31:0] stamp_low;
        logic [31:0] stamp_high;
        int          stamp = 2 * 3 * generator.slots / 4;
        found = 1'b0;
        for (int poll = 0; poll < 400 && !found; poll++) begin
            reg_read(CAP_STATUS, status);
            bank_base = status[0] ? CAP_BANK_B : CAP_BANK_A;
            reg_read(bank_base + stamp, stamp_low);
            reg_read(bank_base + stamp + generator.slots / 4, stamp_high);
            if ({stamp_high[31:24], stamp_low[31:24]} == frame[15:0]) begin
                found = 1'b1;
            end else if (int'({stamp_high[31:24], stamp_low[31:24]}) > frame) begin
                break;
            end else begin
                #(3000);
            end
        end
    endtask

    task automatic check_capture(input int frame, input logic [15:0] bank_base, input int slots_watched[$]);
        logic [31:0] data;
        int          slots = generator.slots;
        int          row_words = 3 * generator.slots / 4;

        // Overhead words holding the watched timeslots
        foreach (slots_watched[s]) begin
            int t = slots_watched[s];
            for (int row = 0; row < ROWS; row++) begin
                for (int column = 0; column < 3; column++) begin
                    int index = column * slots + t;
                    logic [7:0] expected = generator.toh_history[frame][row * 3 * slots + index];
                    reg_read(bank_base + row * row_words + index / 4, data);
                    if (data[31 - 8 * (index % 4) -: 8] != expected) begin
                        fail($sformatf("capture frame %0d row %0d column %0d timeslot %0d: %02h, expected %02h",
                                       frame, row, column, t, data[31 - 8 * (index % 4) -: 8], expected));
                    end
                end
            end
        end

        // POH words by transport row and slot, and the path flags
        foreach (slots_watched[s]) begin
            int t = slots_watched[s];
            int flag_expected;
            for (int row = 0; row < ROWS; row++) begin
                if (generator.poh_history.exists(frame) && generator.poh_history[frame].exists(row * 48 + t)) begin
                    reg_read(bank_base + 324 + 12 * row + t / 4, data);
                    if (data[31 - 8 * (t % 4) -: 8] != generator.poh_history[frame][row * 48 + t][7:0]) begin
                        fail($sformatf("capture frame %0d POH row %0d timeslot %0d: %02h, expected %02h", frame, row, t,
                                       data[31 - 8 * (t % 4) -: 8], generator.poh_history[frame][row * 48 + t][7:0]));
                    end
                end
            end
            flag_expected = (generator.j1_row.exists(frame) && generator.j1_row[frame].exists(t)) ?
                            generator.j1_row[frame][t] : 15;
            if (generator.h3_poh_flag.exists(frame) && generator.h3_poh_flag[frame].exists(t)) begin
                flag_expected |= 8'h80;
            end
            reg_read(bank_base + 432 + t / 4, data);
            if ((data[31 - 8 * (t % 4) -: 8] & 8'h8F) != flag_expected[7:0]) begin
                fail($sformatf("capture frame %0d flags of timeslot %0d: %02h, expected %02h", frame, t,
                               data[31 - 8 * (t % 4) -: 8], flag_expected[7:0]));
            end
        end
    endtask

    // POH area and path flags of every timeslot, one read per word
    task automatic check_path_capture(input int frame, input logic [15:0] bank_base);
        logic [31:0] data;
        int          slots = generator.slots;

        for (int row = 0; row < ROWS; row++) begin
            for (int word = 0; word < slots / 4; word++) begin
                bit read_done = 1'b0;
                for (int lane = 0; lane < 4; lane++) begin
                    int t = 4 * word + lane;
                    logic [7:0] expected;
                    if (!generator.poh_history.exists(frame) || !generator.poh_history[frame].exists(row * 48 + t)) continue;
                    if (!read_done) reg_read(bank_base + 324 + 12 * row + word, data);
                    read_done = 1'b1;
                    expected = generator.poh_history[frame][row * 48 + t][7:0];
                    if (data[31 - 8 * lane -: 8] != expected) begin
                        fail($sformatf("capture frame %0d POH row %0d timeslot %0d: %02h, expected %02h",
                                       frame, row, t, data[31 - 8 * lane -: 8], expected));
                    end
                end
            end
        end

        for (int word = 0; word < slots / 4; word++) begin
            reg_read(bank_base + 432 + word, data);
            for (int lane = 0; lane < 4; lane++) begin
                int t = 4 * word + lane;
                int flag_expected = (generator.j1_row.exists(frame) && generator.j1_row[frame].exists(t)) ?
                                    generator.j1_row[frame][t] : 15;
                if (generator.h3_poh_flag.exists(frame) && generator.h3_poh_flag[frame].exists(t)) begin
                    flag_expected |= 8'h80;
                end
                if ((data[31 - 8 * lane -: 8] & 8'h8F) != flag_expected[7:0]) begin
                    fail($sformatf("capture frame %0d flags of timeslot %0d: %02h, expected %02h", frame, t,
                                   data[31 - 8 * lane -: 8], flag_expected[7:0]));
                end
            end
        end
    endtask

    // Every path on pointer 521 with four bits of each B3 byte inverted, then
    // an increment on every path. J1 moves from the last column of row 8 to
    // row 0 of the frame after the increment, so that frame carries none. Two
    // B3 bytes lie between the reads, the second one closing the SPE across
    // the increment, and both must be counted.
    task automatic check_b3_increment(input frame_generator line);
        logic [7:0]  mask = 8'b1001_0110;
        logic [31:0] b3_before[int];
        logic [31:0] just_before[int];
        logic [31:0] status;
        int          start = line.frame_number;

        // The NDF re-centres every drop path, which the checker does not follow
        scoreboard.enabled = 1'b0;
        foreach (line.paths[id]) begin
            line.new_pointer(id, 521);
            line.inject_b3_every(id, mask);
        end

        // NDF in frame start + 1, increment in start + 5
        quiet_line_frame(start + 4);
        reg_run = 1'b0;
        wait_line_row(3);
        reg_run = 1'b1;
        reg_cycles(4);
        foreach (line.paths[id]) begin
            reg_read(B3_COUNT + id, b3_before[id]);
            reg_read(PTR_JUST + id, just_before[id]);
            line.justify(id, 1);
        end

        quiet_line_frame(start + 6);
        reg_run = 1'b0;
        wait_line_row(3);
        reg_run = 1'b1;
        reg_cycles(4);
        foreach (line.paths[id]) begin
            reg_read(PTR_STATUS + id, status);
            if (status[1:0] != ST_NORM[1:0] || status[13:4] != 10'd522) begin
                fail($sformatf("increment from 521: timeslot %0d state %0d offset %0d, expected NORM at 522",
                               id, status[1:0], status[13:4]));
            end
            expect_read(PTR_JUST + id, 32'hFFFF, just_before[id] + 1,
                        $sformatf("increment from 521: justification count of timeslot %0d", id));
            expect_read(B3_COUNT + id, 32'hFFFF, b3_before[id] + 2 * $countones(mask),
                        $sformatf("increment from 521: B3 count of timeslot %0d", id));
        end
    endtask

    // Every group made an STS-3c under traffic, so timeslots 4 to 11 become
    // members. They must show CONC with zero justification and B3 counts,
    // although most of them counted as STS-1 paths, while the new primaries
    // keep their justification counts.
    task automatic check_member_counts();
        logic [31:0] just_before[3];

        for (int t = 1; t < 4; t++) reg_read(PTR_JUST + t, just_before[t - 1]);
        scoreboard.enabled = 1'b0;
        reg_write(STS3C, 32'hF);
        for (int t = 4; t < 12; t++) begin
            expect_read(PTR_STATUS + t, 32'h3, ST_CONC, $sformatf("member timeslot %0d state", t));
            expect_read(PTR_JUST + t, 32'hFFFF, 32'h0, $sformatf("member timeslot %0d justification count", t));
            expect_read(B3_COUNT + t, 32'hFFFF, 32'h0, $sformatf("member timeslot %0d B3 count", t));
        end
        for (int t = 1; t < 4; t++) begin
            expect_read(PTR_JUST + t, 32'hFFFF, just_before[t - 1], $sformatf("new primary %0d justification count", t));
        end
    endtask

    // Captured A1 words of the next frames, whose A1 bytes are marked. A
    // dropped A1 word leaves its capture word unwritten with older contents,
    // which is allowed for the given number of words a frame, but no word
    // may hold another A1 word of the frame.
    task automatic check_a1_capture(input int frames, input int unwritten_allowed, output int unwritten_words);
        int first;
        unwritten_words = 0;
        generator.a1_marked = 1'b1;
        first = generator.frame_number + 1;
        for (int frame = first; frame < first + frames; frame++) begin
            bit          found;
            logic [15:0] bank_base;
            logic [31:0] line_words[12];
            int          unwritten = 0;
            quiet_line_frame(frame + 1);
            read_capture(frame, found, bank_base);
            if (!found) begin
                fail($sformatf("frame %0d never seen in the capture banks", frame));
                continue;
            end
            for (int word = 0; word < generator.slots / 4; word++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    line_words[word][31 - 8 * lane -: 8] = generator.toh_history[frame][4 * word + lane];
                end
            end
            for (int word = 0; word < generator.slots / 4; word++) begin
                logic [31:0] data;
                bit          misplaced = 1'b0;
                reg_read(bank_base + word, data);
                if (data == line_words[word]) continue;
                for (int other = 0; other < generator.slots / 4; other++) begin
                    if (data == line_words[other]) misplaced = 1'b1;
                end
                unwritten++;
                unwritten_words++;
                if (misplaced || unwritten > unwritten_allowed) begin
                    fail($sformatf("capture frame %0d A1 word %0d: %08h, expected %08h", frame, word, data,
                                   line_words[word]));
                end
            end
        end
        generator.a1_marked = 1'b0;
    endtask

    task automatic run_overhead();
        frame_generator line;
        bit             locked;
        bit             found;
        logic [15:0]    bank_base;
        logic [31:0]    b1_before;
        logic [31:0]    b2_before;
        logic [31:0]    b3_before[int];
        int             watched[$] = '{5, 6, 7};
        int             target;
        int             b3_path = 3;

        // Line 200 ppm fast, so the FIFO drops A1 words within a few frames
        set_rate(1'b1);
        rx19_period = 51.4297;
        line = mixed_line(1'b1, 1'b0, '{0}, '{300});
        set_offset(line, 5, 522);
        set_offset(line, 6, 0);
        set_offset(line, 7, 86);
        start_line(line, 0, 1'b0);

        // A plain frame, while the drop bus locks
        reg_read(B1_COUNT, b1_before);
        reg_read(B2_COUNT, b2_before);
        foreach (line.paths[id]) reg_read(B3_COUNT + id, b3_before[id]);
        target = line.frame_number + 1;
        quiet_line_frame(target + 1);
        read_capture(target, found, bank_base);
        if (!found) fail($sformatf("frame %0d never seen in the capture banks", target));
        else check_capture(target, bank_base, watched);

        // A1 words of frames in which the FIFO drops one, as its fill settles
        begin
            int unwritten;
            check_a1_capture(2, 1, unwritten);
            if (unwritten == 0) fail("no A1 word dropped in the frames checked");
        end
        wait_traffic(6.0, locked);
        if (!locked) return;
        reg_write(IRQ_STAT, 32'h7);
        reg_write(LINE_STICKY, 32'h7);
        reg_write(IRQ_EN, 32'h1);
        reg_write(REGIRQ_EN, 32'h2);

        // Parity errors, and negative justifications that put G1 (pointer
        // 522) and J1 (pointer 0) into H3, all in one frame
        reg_run = 1'b0;
        wait_line_row(5);
        reg_run = 1'b1;
        reg_cycles(4);
        line.inject_b1(8'b0010_0101);
        line.inject_b2(5, 8'b1000_0001);
        line.inject_b2(9, 8'b0000_0100);
        line.inject_b3(b3_path, 8'b0101_0101);
        line.justify(5, -1);
        line.justify(6, -1);
        target = line.frame_number + 1;
        quiet_line_frame(target + 1);
        read_capture(target, found, bank_base);
        if (!found) fail($sformatf("frame %0d never seen in the capture banks", target));
        else check_capture(target, bank_base, watched);
        if (!line.h3_poh_flag.exists(target) || !line.h3_poh_flag[target].exists(5) ||
            !line.h3_poh_flag[target].exists(6)) begin
            fail("model put no POH byte into H3");
        end

        // Line 200 ppm slow, so the FIFO repeats A1 words
        rx19_period = 51.4503;
        line.inject_b1(8'b1000_0000);
        quiet_frames(2.0);
        wait_line_row(6);
        expect_read(B1_COUNT, 32'hFFFFFFFF, b1_before + 4, "B1 count");
        expect_read(B2_COUNT, 32'hFFFFFFFF, b2_before + 3, "B2 count");
        foreach (line.paths[id]) begin
            expect_read(B3_COUNT + id, 32'hFFFF, b3_before[id] + ((id == b3_path) ? 4 : 0),
                        $sformatf("B3 count of timeslot %0d", id));
        end
        expect_read(LINE_STICKY, 32'h7, 32'h0, "no line alarm in traffic");
        if (reg_irq) fail("interrupt raised before any alarm");
        report_checker("overhead");
        check_b3_increment(line);

        // Loss of signal
        scoreboard.enabled = 1'b0;
        line_los = 1'b1;
        #(10000);
        expect_read(LINE_ALARM, 32'h1, 32'h1, "LOS alarm");
        reg_cycles(10);
        if (!reg_irq) fail("no interrupt for LOS");
        line_los = 1'b0;
        quiet_frames(0.1);
        expect_read(LINE_ALARM, 32'h1, 32'h0, "LOS after the signal returns");
        expect_read(LINE_STICKY, 32'h1, 32'h1, "LOS sticky");
        expect_read(IRQ_STAT, 32'h1, 32'h1, "line alarm interrupt status");
        reg_write(LINE_STICKY, 32'h7);
        reg_write(IRQ_STAT, 32'h7);
        reg_cycles(10);
        if (reg_irq) fail("interrupt stays after clearing");

        // A1 words of frames in which the FIFO repeats one
        begin
            int unwritten;
            check_a1_capture(3, 0, unwritten);
        end

        check_member_counts();
    endtask

    // ------------------------------------------------------------------------
    // tsi: map switch with new data flags and unequipped entries
    // ------------------------------------------------------------------------

    // Waits with reg_clk held while the drop frame is in its last 1/16, so
    // that a switch requested now comes at the end of this frame
    task automatic wait_switch_window();
        int limit = scoreboard.frame_words - scoreboard.frame_words / 16;
        if (scoreboard.word_index >= 0 && scoreboard.word_index < limit) return;
        reg_run = 1'b0;
        while (scoreboard.word_index < 0 || scoreboard.word_index >= limit) #(500);
        reg_run = 1'b1;
        reg_cycles(4);
    endtask

    // Switches to a new map under traffic. The first pointer after the switch
    // must carry NDF on every drop path whose source changed, AIS on every
    // unequipped one and normal NDF on the others, and the second pointer
    // normal NDF on all. A source that moves brings its SPE, so rows 0 to 2
    // of the switch frame are compared with it.
    task automatic switch_map(input int map[48], input int rewritten[$], input string what);
        int          slots = generator.slots;
        int          frame;
        int          same = 0;
        int          moved = 0;
        longint      bytes_before = scoreboard.switch_bytes;

        for (int d = 0; d < slots; d++) begin
            if (map[d] != active_map[d]) begin
                drop_path path = scoreboard.path_at(d);
                reg_write(MAP_SHADOW + d, map[d]);
                if (path.primary == d) scoreboard.remap(d, (map[d] >= slots) ? -1 : map[d]);
            end
        end
        foreach (rewritten[i]) reg_write(MAP_SHADOW + rewritten[i], map[rewritten[i]]);

        wait_switch_window();
        reg_write(MAP_CTRL, 32'h1);
        scoreboard.switch_request = 1'b1;
        frame = scoreboard.frames;
        expect_read(MAP_CTRL, 32'h1, 32'h1, $sformatf("%s: map switch pending", what));

        // Up to the second pointer after the switch
        reg_run = 1'b0;
        while (scoreboard.frames < frame + 2 || scoreboard.word_index < 4 * scoreboard.row_words) #(1000);
        reg_run = 1'b1;
        reg_cycles(4);
        expect_read(MAP_CTRL, 32'h1, 32'h0, $sformatf("%s: map switch done", what));
        for (int d = 0; d < slots; d++) begin
            expect_read(MAP_ACTIVE + d, 32'h3F, map[d], $sformatf("%s: active map after the switch", what));
        end

        foreach (scoreboard.paths[p]) begin
            drop_path    path = scoreboard.paths[p];
            int          d = path.primary;
            bit          changed = (map[d] != active_map[d]);
            logic [15:0] first = path.switch_word;
            logic [15:0] second = path.second_word;
            if (!path.switch_seen || !path.second_seen) begin
                fail($sformatf("%s: drop timeslot %0d sent no pointer after the map switch", what, d));
            end else if (changed && map[d] >= slots) begin
                if (first != 16'hFFFF || second != 16'hFFFF) begin
                    fail($sformatf("%s: drop timeslot %0d unequipped by entry %0d sent %04h %04h, expected AIS",
                                   what, d, map[d], first, second));
                end
            end else if (changed) begin
                if (path.same_pointer) begin
                    $display("%s: drop timeslot %0d source %0d to %0d on one offset, pointers %04h %04h", what, d,
                             active_map[d], map[d], first, second);
                end
                if (first[15:12] != NDF_SET) begin
                    fail($sformatf("%s: drop timeslot %0d pointer %04h after its source changed, expected NDF", what, d, first));
                end else if (path.remap_pending || path.blind || !path.locked) begin
                    fail($sformatf("%s: drop timeslot %0d not locked to its new source %0d", what, d, map[d]));
                end
                if (second[15:12] != NDF_NORMAL) begin
                    fail($sformatf("%s: drop timeslot %0d second pointer %04h after the switch, expected normal NDF",
                                   what, d, second));
                end
                moved += path.moved;
                same += path.same_pointer;
            end else if (first[15:12] != NDF_NORMAL || second[15:12] != NDF_NORMAL) begin
                fail($sformatf("%s: drop timeslot %0d kept its source but sent %04h %04h, expected normal NDF",
                               what, d, first, second));
            end
        end
        $display("%s: %0d moved sources, %0d on their old offset, %0d bytes of rows 0 to 2 checked in the switch frame",
                 what, moved, same, scoreboard.switch_bytes - bytes_before);

        // A source on the old offset gets its NDF only from the switch, and
        // rows 0 to 2 show whether the switch took effect at the frame start
        if (same == 0) fail($sformatf("%s: no changed drop timeslot kept its regenerated offset", what));
        if (same == moved) fail($sformatf("%s: no changed drop timeslot moved to another offset", what));
        if (scoreboard.switch_bytes == bytes_before) fail($sformatf("%s: rows 0 to 2 of the switch frame not checked", what));
        for (int d = 0; d < slots; d++) active_map[d] = map[d];
    endtask

    task automatic run_tsi();
        frame_generator line;
        bit             locked;
        int             map[48];
        int             rewritten[$];

        set_rate(1'b1);
        line = mixed_line(1'b1, 1'b0, '{2}, '{150});
        set_offset(line, 1, 0);
        set_offset(line, 3, 682);
        set_offset(line, 4, 300);
        set_offset(line, 5, 300);
        start_traffic(line, 0, 1'b0, 6.0, locked);
        if (!locked) return;
        scoreboard.window_open = 1'b1;

        // Swap sources 1 and 3, rotate 4, 5 and 7 (4 and 5 share an offset),
        // unequip the drop of source 8 with an entry that is a timeslot only
        // in STM-16, and write the entry of source 0 again unchanged
        map = active_map;
        map[map_of(1)] = 3;
        map[map_of(3)] = 1;
        map[map_of(4)] = 5;
        map[map_of(5)] = 7;
        map[map_of(7)] = 4;
        map[map_of(8)] = 20;
        rewritten.push_back(map_of(0));
        switch_map(map, rewritten, "tsi");
        report_checker("tsi");
    endtask

    // ------------------------------------------------------------------------
    // recentre: every path re-centred under STM-16 traffic
    // ------------------------------------------------------------------------

    // Pointer and J1 watch on the drop bus. The H1 and H2 of a path must be
    // AIS, or a pointer to the last J1 sent (moved by one for a
    // justification), and in a frame with a pointer drop_j1 must be high on
    // exactly the byte that it locates while the path sends valid bytes. A
    // member sends 9B FF exactly when its primary sends a pointer. Only a
    // frame with AIS in H1 and H2 may carry a J1 elsewhere, as a start.
    bit          watch_on = 1'b0;
    int          watch_faults = 0;
    int          watch_pointers = 0;
    int          watch_word = -1;
    int          watch_primary[48];
    logic [7:0]  watch_h1[48];
    bit          watch_sent[48];
    bit          watch_known[48];
    int          watch_located[48];
    int          watch_last_j1[48];

    function automatic void watch_fault(string text);
        watch_faults++;
        if (watch_faults <= 20) $display("[%0t] pointer watch: %s", $realtime, text);
    endfunction

    task automatic report_watch(input string what);
        $display("%s: %0d pointers watched, %0d pointer or J1 faults", what, watch_pointers, watch_faults);
        if (watch_faults != 0) fail($sformatf("%s: %0d pointer or J1 faults on the drop bus", what, watch_faults));
        watch_pointers = 0;
        watch_faults = 0;
    endtask

    function automatic void watch_reset(input int primary[48]);
        watch_word = -1;
        for (int t = 0; t < 48; t++) begin
            watch_primary[t] = primary[t];
            watch_known[t] = 1'b0;
            watch_sent[t] = 1'b0;
            watch_last_j1[t] = -2;
        end
    endfunction

    function automatic void watch_pointer(int t, logic [15:0] word);
        int last = watch_last_j1[t];
        watch_known[t] = 1'b1;
        watch_sent[t] = (word != 16'hFFFF);
        if (!watch_sent[t]) return;
        watch_pointers++;
        watch_located[t] = word[9:0];
        if (last == -2) return;
        if ((word[15:12] == NDF_SET || word[15:12] == NDF_NORMAL) && word[9:0] == last) return;
        if (word[15:12] == NDF_NORMAL && (word[9:0] ^ I_BITS) == last) begin
            watch_located[t] = (last + 1) % POSITIONS;
            return;
        end
        if (word[15:12] == NDF_NORMAL && (word[9:0] ^ D_BITS) == last) begin
            watch_located[t] = last - 1;
            return;
        end
        watch_fault($sformatf("drop timeslot %0d pointer %04h, its last J1 at position %0d", t, word, last));
    endfunction

    function automatic void watch_byte(int row, int column, int t, logic [7:0] value, logic valid, logic j1);
        int primary = watch_primary[t];
        int position;
        if (primary < 0) return;
        if (row == 3 && column == 0) begin
            watch_h1[t] = value;
            return;
        end
        if (row == 3 && column == 1) begin
            if (primary != t) begin
                logic [15:0] member = {watch_h1[t], value};
                if (watch_known[primary] && member != (watch_sent[primary] ? 16'h9BFF : 16'hFFFF)) begin
                    watch_fault($sformatf("member timeslot %0d sends %04h, its primary %s", t, member,
                                          watch_sent[primary] ? "a pointer" : "AIS"));
                end
            end else begin
                watch_pointer(t, {watch_h1[t], value});
            end
            return;
        end
        if (primary != t || (column < 2) || (column == 2 && row != 3)) return;
        position = (column == 2) ? -1 : (row < 3) ? (row + 6) * SPE_COLUMNS + column - 3 :
                                                    (row - 3) * SPE_COLUMNS + column - 3;
        if (j1) begin
            if (watch_known[t] && watch_sent[t] && position != watch_located[t] &&
                !(watch_located[t] == -1 && position == POSITIONS - 1)) begin
                watch_fault($sformatf("drop timeslot %0d J1 at position %0d, its pointer locates %0d",
                                      t, position, watch_located[t]));
            end
            watch_last_j1[t] = (position < 0) ? POSITIONS - 1 : position;
        end else if (valid && watch_known[t] && watch_sent[t] && position == watch_located[t]) begin
            watch_fault($sformatf("drop timeslot %0d valid byte %02h without J1 at its pointer %0d", t, value, position));
        end
    endfunction

    always @(negedge sys78_clk) begin
        if (watch_on && drop_sample && !drop_stm4) begin
            if (drop_fsync) watch_word = 0;
            if (watch_word >= 0) begin
                for (int lane = 0; lane < 4; lane++) begin
                    watch_byte(watch_word / 1080, (4 * (watch_word % 1080) + lane) / 48, (4 * (watch_word % 1080) + lane) % 48,
                               drop_data[31 - 8 * lane -: 8], drop_valid[lane], drop_j1[lane]);
                end
                watch_word = (watch_word + 1) % 9720;
            end
        end
    end

    // Joins the STS-1 paths into STS-3c in mid-frame. The line sends them
    // from its next frame, each on the pointer its member 0 had, so no source
    // takes a new alignment and the members must follow their primary's J1.
    // The J1 bytes of timeslots 0 to 15 lie six columns apart in row 4, so
    // several are still unread in the stores when the write lands in row 5.
    task automatic join_sts3c(input frame_generator line);
        bit locked;
        int primary[48];
        wait_line_row(5);
        drop_sample = 1'b0;
        reg_write(STS3C, 32'hFFFF);
        for (int t = 0; t < 48; t++) primary[t] = t % 16;
        watch_reset(primary);
        for (int group = 0; group < 16; group++) begin
            int offset = line.paths[group].offset;
            line.paths.delete(group + 16);
            line.paths.delete(group + 32);
            line.add_sts3c(group, offset);
            line.paths[group].action = ACT_NORMAL;
        end
        scoreboard = new(line, 1'b0);
        for (int group = 0; group < 16; group++) scoreboard.add_path(3, group, group);
        drop_sample = 1'b1;
        traffic_started = $realtime;
        wait_traffic(6.0, locked);
        if (!locked) return;
        quiet_frames(0.4);
        report_checker("recentre, STS-3c joined in mid-frame");
        report_watch("recentre, STS-3c joined in mid-frame");
    endtask

    // Joins every path into one STS-48c in mid-frame. The line sends it from
    // its next frame on the pointer of timeslot 0, so the primary keeps its
    // alignment and every member must follow the primary's J1.
    task automatic join_sts48c(input frame_generator line, input string what);
        bit locked;
        int primary[48];
        int offset = line.paths[0].offset;
        wait_line_row(5);
        drop_sample = 1'b0;
        reg_write(PROV, {30'h0, 1'b1, line.sdh});
        for (int t = 0; t < 48; t++) primary[t] = 0;
        watch_reset(primary);
        line.paths.delete();
        line.add_sts48c(offset);
        line.paths[0].action = ACT_NORMAL;
        scoreboard = new(line, 1'b0);
        scoreboard.add_path(48, 0, 0);
        drop_sample = 1'b1;
        traffic_started = $realtime;
        wait_traffic(6.0, locked);
        if (!locked) return;
        quiet_frames(0.4);
        report_checker(what);
        report_watch(what);
    endtask

    // Line started so that its frame leads the drop frame by the given
    // number of words, with the identity map of the reset
    task automatic start_line_leading(input frame_generator line, input int lead_words);
        int map[48];
        line_drive = 1'b0;
        drop_sample = 1'b0;
        generator = line;
        line_stm4 = 1'b0;
        drop_stm4 = 1'b0;
        scoreboard = new(line, 1'b0);
        plan_map(line, scoreboard, -1, 1'b0, map);
        foreach (line.paths[id]) line.paths[id].reader.state = ST_AIS;
        line_los = 1'b1;
        provision(line, 1'b0);
        reg_run = 1'b0;
        @(posedge drop_fsync);
        #((9720 - lead_words) * sys78_period);
        line_los = 1'b0;
        line_drive = 1'b1;
        drop_sample = 1'b1;
        traffic_started = $realtime;
        reg_run = 1'b1;
        reg_cycles(4);
    endtask

    // Every source takes an NDF to a new offset and, in the next frame, back
    // to its old one. The line leads the drop frame so that the first write
    // of each new alignment reaches the interchanger about when it visits the
    // path's H1. The old J1 of timeslots 16 to 47 lies 15 to 46 bytes ahead
    // of that write, so some are still unread when it comes.
    task automatic new_offsets_twice(input frame_generator line);
        bit locked;
        int offsets[48];
        scoreboard.enabled = 1'b0;
        reg_run = 1'b0;
        wait_line_row(1);
        for (int t = 0; t < 48; t++) begin
            offsets[t] = line.paths[t].offset;
            line.new_pointer(t, 50 + t);
        end
        wait_line_frame(line.frame_number + 1);
        for (int t = 0; t < 48; t++) line.new_pointer(t, offsets[t]);
        wait_line_frame(line.frame_number + 2);
        reg_run = 1'b1;
        scoreboard.resync_all();
        wait_traffic(6.0, locked);
        if (!locked) return;
        quiet_frames(0.2);
        report_checker("recentre, new offsets in two frames");
        report_watch("recentre, new offsets in two frames");
    endtask

    // Brings the line back from its loss at the start of its next frame,
    // whose pointers carry NDF
    task automatic line_back(input frame_generator line, output int first, output bit locked);
        quiet_line_frame(line.frame_number + 1);
        first = line.frame_number;
        line_los = 1'b0;
        traffic_started = $realtime;
        wait_traffic(6.0, locked);
    endtask

    // Joins the STS-3c paths into one STS-48c while the line is lost. It
    // comes back with an NDF on the pointer of timeslot 0.
    task automatic lost_sts48c(input frame_generator line);
        bit locked;
        int first;
        int primary[48];
        int offset = line.paths[0].offset;
        wait_line_row(5);
        reg_write(PROV, {30'h0, 1'b1, line.sdh});
        line.paths.delete();
        line.add_sts48c(offset);
        line.paths[0].reader.state = ST_AIS;
        scoreboard = new(line, 1'b0);
        scoreboard.add_path(48, 0, 0);
        for (int t = 0; t < 48; t++) primary[t] = 0;
        watch_reset(primary);
        line_back(line, first, locked);
        if (!locked) return;
        quiet_frames(0.4);
        report_checker("recentre, STS-48c joined while the line was lost");
        report_watch("recentre, STS-48c joined while the line was lost");
    endtask

    // Traffic back after a line loss on 48 STS-1 paths with pointers of
    // their own. Timeslots 1, 6, 11 and so on to 46 take one justification
    // each, an increment on the odd ones and a decrement on the even ones,
    // which moves their write pointers against timeslot 0's. The paths are
    // then joined into one STS-48c.
    task automatic justified_sts48c(input frame_generator line);
        bit locked;
        int first;
        int primary[48];
        scoreboard.enabled = 1'b0;
        line_los = 1'b1;
        wait_line_row(5);
        reg_write(PROV, {30'h0, 1'b0, line.sdh});
        reg_write(STS3C, 32'h0);
        line.paths.delete();
        for (int t = 0; t < 48; t++) begin
            line.add_sts1(t, random_below(POSITIONS));
            line.paths[t].reader.state = ST_AIS;
            primary[t] = t;
        end
        scoreboard = new(line, 1'b0);
        for (int t = 0; t < 48; t++) scoreboard.add_path(1, t, t);
        watch_reset(primary);
        line_back(line, first, locked);
        if (!locked) return;

        // The NDF frame and the three after it may not justify
        quiet_line_frame(first + 3);
        for (int t = 1; t < 48; t += 5) line.justify(t, (t % 2) ? 1 : -1);

        // Reported once the moved J1 bytes are through
        quiet_line_frame(first + 5);
        reg_run = 1'b0;
        wait_line_row(4);
        reg_run = 1'b1;
        reg_cycles(4);
        report_checker("recentre, STS-1 paths justified");
        report_watch("recentre, STS-1 paths justified");
        join_sts48c(line, "recentre, STS-48c joined from STS-1");
    endtask

    task automatic run_recentre();
        frame_generator line;
        bit             locked;
        int             none[$];
        int             primary[48];

        // 48 STS-1 paths, timeslots 0 to 15 with their J1 six columns apart
        // in row 4 and the others with theirs in the last columns of row 2
        line = mixed_line(1'b0, 1'b0, none, none);
        for (int t = 0; t < 48; t++) set_offset(line, t, (t < 16) ? 87 + 6 * t : 724 + t);
        start_line_leading(line, 82);
        wait_traffic(6.0, locked);
        if (!locked) return;
        for (int t = 0; t < 48; t++) primary[t] = t;
        watch_reset(primary);
        watch_on = 1'b1;
        quiet_frames(0.2);
        report_checker("recentre, STS-1 paths");
        report_watch("recentre, STS-1 paths");

        new_offsets_twice(line);
        join_sts3c(line);

        // Line lost so that path AIS reaches the interchanger between the H1
        // and H2 visits of the primaries, which lead the drop bus by about a
        // column group
        scoreboard.enabled = 1'b0;
        reg_run = 1'b0;
        @(posedge drop_fsync);
        #(3213 * sys78_period);
        line_los = 1'b1;
        quiet_frames(0.1);
        report_watch("recentre, line lost");
        lost_sts48c(line);
        justified_sts48c(line);
    endtask

    // ------------------------------------------------------------------------
    // mcu: test programs, load use, host access while it runs
    // ------------------------------------------------------------------------

    function automatic logic [31:0] op_i(int immediate, int source, int funct3, int destination, int opcode);
        return {immediate[11:0], source[4:0], funct3[2:0], destination[4:0], opcode[6:0]};
    endfunction

    function automatic logic [31:0] op_s(int immediate, int value, int base, int funct3);
        return {immediate[11:5], value[4:0], base[4:0], funct3[2:0], immediate[4:0], 7'b0100011};
    endfunction

    function automatic logic [31:0] op_r(int funct7, int second, int first, int funct3, int destination);
        return {funct7[6:0], second[4:0], first[4:0], funct3[2:0], destination[4:0], 7'b0110011};
    endfunction

    function automatic logic [31:0] op_b(int offset, int second, int first, int funct3);
        return {offset[12], offset[10:5], second[4:0], first[4:0], funct3[2:0], offset[4:1], offset[11], 7'b1100011};
    endfunction

    function automatic logic [31:0] op_lui(int upper, int destination);
        return {upper[19:0], destination[4:0], 7'b0110111};
    endfunction

    function automatic logic [31:0] op_jal(int offset, int destination);
        return {offset[20], offset[10:1], offset[11], offset[19:12], destination[4:0], 7'b1101111};
    endfunction

    function automatic logic [31:0] op_csr(int csr, int source, int funct3, int destination);
        return op_i(csr, source, funct3, destination, 7'b1110011);
    endfunction

    // Stores a register into data word 16 + n and notes its expected value
    function automatic void keep_result(ref logic [31:0] program_words[$], ref logic [31:0] expected[$],
                                        input int register, input logic [31:0] value);
        program_words.push_back(op_s(64 + 4 * expected.size(), register, 8, 3'b010));
        expected.push_back(value);
    endfunction

    task automatic check_results(input logic [31:0] expected[$], input string name);
        foreach (expected[index]) begin
            expect_read(DMEM + 16 + index, 32'hFFFFFFFF, expected[index], $sformatf("program %s result %0d", name, index));
        end
    endtask

    // Stops the MCU, loads a program at word 0, clears data words 0 to 3,
    // starts it and polls word 3 for the done flag
    task automatic run_program(input logic [31:0] words[int], input string name);
        logic [31:0] done;
        reg_write(MCU_CTRL, 32'h0);
        foreach (words[index]) reg_write(IMEM + index, words[index]);
        for (int index = 0; index < 4; index++) reg_write(DMEM + index, 32'h0);
        reg_write(MCU_CTRL, 32'h1);
        for (int poll = 0; poll < 100; poll++) begin
            reg_read(DMEM + 3, done);
            if (done == 32'h1) break;
        end
        if (done != 32'h1) fail($sformatf("program %s did not finish", name));
    endtask

    task automatic run_mcu();
        logic [31:0] program_words[$];
        logic [31:0] words[int];
        logic [31:0] data;
        logic [31:0] sum = 32'h0;
        int          stub;
        int          loop;

        // Program A: store, load and use, then lbu and a branch on it
        words.delete();
        words[0]  = 32'h10000437;   // lui  s0, 0x10000
        words[1]  = 32'h12300293;   // addi t0, x0, 0x123
        words[2]  = 32'h00542023;   // sw   t0, 0(s0)
        words[3]  = 32'h00042303;   // lw   t1, 0(s0)
        words[4]  = 32'h00130393;   // addi t2, t1, 1
        words[5]  = 32'h00742223;   // sw   t2, 4(s0)
        words[6]  = 32'h00042423;   // sw   x0, 8(s0)
        words[7]  = 32'h00100e93;   // addi t4, x0, 1
        words[8]  = 32'h00144e03;   // lbu  t3, 1(s0)
        words[9]  = 32'h01de0463;   // beq  t3, t4, ok
        words[10] = 32'h0100006f;   // jal  x0, end
        words[11] = 32'h05a00f13;   // ok: addi t5, x0, 0x5A
        words[12] = 32'h01e41523;   // sh   t5, 10(s0)
        words[13] = 32'h01d42623;   // sw   t4, 12(s0)
        words[14] = 32'h0000006f;   // end: jal x0, end
        run_program(words, "A");
        expect_read(DMEM + 0, 32'hFFFFFFFF, 32'h0000_0123, "program A store");
        expect_read(DMEM + 1, 32'hFFFFFFFF, 32'h0000_0124, "program A load use");
        expect_read(DMEM + 2, 32'hFFFFFFFF, 32'h005A_0000, "program A lbu and branch");

        // Program B: loop, register bus read and write
        words.delete();
        words[0]  = 32'h10000437;   // lui  s0, 0x10000
        words[1]  = 32'h200004b7;   // lui  s1, 0x20000
        words[2]  = 32'h00a00293;   // addi t0, x0, 10
        words[3]  = 32'h00000313;   // addi t1, x0, 0
        words[4]  = 32'h00530333;   // loop: add t1, t1, t0
        words[5]  = 32'hfff28293;   // addi t0, t0, -1
        words[6]  = 32'hfe029ce3;   // bne  t0, x0, loop
        words[7]  = 32'h00642023;   // sw   t1, 0(s0)
        words[8]  = 32'h4204a383;   // lw   t2, 0x420(s1)
        words[9]  = 32'h00742223;   // sw   t2, 4(s0)
        words[10] = 32'h00500e13;   // addi t3, x0, 5
        words[11] = 32'h43c4a223;   // sw   t3, 0x424(s1)
        words[12] = 32'h4244ae83;   // lw   t4, 0x424(s1)
        words[13] = 32'h01d42423;   // sw   t4, 8(s0)
        words[14] = 32'h00100f13;   // addi t5, x0, 1
        words[15] = 32'h01e42623;   // sw   t5, 12(s0)
        words[16] = 32'h0000006f;   // end: jal x0, end
        run_program(words, "B");
        expect_read(DMEM + 0, 32'hFFFFFFFF, 32'd55, "program B loop sum");
        expect_read(DMEM + 1, 32'hFFFFFFFF, 32'h1, "program B read of MCU_CTRL");
        expect_read(DMEM + 2, 32'hFFFFFFFF, 32'h5, "program B read of MCU_IRQ_EN");
        expect_read(MCU_IRQ_EN, 32'hFFFFFFFF, 32'h5, "MCU_IRQ_EN written by program B");
        reg_write(MCU_IRQ_EN, 32'h0);

        // Program C: ECALL, handler at 0x40, MRET
        words.delete();
        words[0]  = 32'h10000437;   // lui   s0, 0x10000
        words[1]  = 32'h04000293;   // addi  t0, x0, 0x40
        words[2]  = 32'h30529073;   // csrrw x0, mtvec, t0
        words[3]  = 32'h00000073;   // ecall
        words[4]  = 32'h34202373;   // csrrs t1, mcause, x0
        words[5]  = 32'h00642223;   // sw    t1, 4(s0)
        words[6]  = 32'h00100f13;   // addi  t5, x0, 1
        words[7]  = 32'h01e42623;   // sw    t5, 12(s0)
        words[8]  = 32'h0000006f;   // end: jal x0, end
        words[16] = 32'h341023f3;   // csrrs t2, mepc, x0
        words[17] = 32'h00742023;   // sw    t2, 0(s0)
        words[18] = 32'h00438393;   // addi  t2, t2, 4
        words[19] = 32'h34139073;   // csrrw x0, mepc, t2
        words[20] = 32'h30200073;   // mret
        run_program(words, "C");
        expect_read(DMEM + 0, 32'hFFFFFFFF, 32'h0000_000C, "program C mepc");
        expect_read(DMEM + 1, 32'hFFFFFFFF, 32'h0000_000B, "program C mcause");

        // Program D: every ALU operation, CSRs, the upper registers, and
        // register-bus stores and halfword loads
        begin
            logic [31:0] expected[$];
            logic [31:0] a = 32'h8765_4321;
            logic [31:0] b = 32'h0000_006B;
            int          jump;

            program_words.delete();
            program_words.push_back(op_lui(32'h10000, 8));                      // x8 = data base
            program_words.push_back(op_lui(32'h87654, 10));
            program_words.push_back(op_i(32'h321, 10, 0, 10, 7'b0010011));     // x10 = a
            program_words.push_back(op_i(32'h06B, 0, 0, 11, 7'b0010011));      // x11 = b

            // Register operations
            program_words.push_back(op_r(7'h00, 11, 10, 3'b000, 12));
            keep_result(program_words, expected, 12, a + b);
            program_words.push_back(op_r(7'h20, 11, 10, 3'b000, 12));
            keep_result(program_words, expected, 12, a - b);
            program_words.push_back(op_r(7'h00, 11, 10, 3'b001, 12));
            keep_result(program_words, expected, 12, a << b[4:0]);
            program_words.push_back(op_r(7'h00, 11, 10, 3'b010, 12));
            keep_result(program_words, expected, 12, 32'd1);
            program_words.push_back(op_r(7'h00, 11, 10, 3'b011, 12));
            keep_result(program_words, expected, 12, 32'd0);
            program_words.push_back(op_r(7'h00, 10, 11, 3'b010, 12));
            keep_result(program_words, expected, 12, 32'd0);
            program_words.push_back(op_r(7'h00, 10, 11, 3'b011, 12));
            keep_result(program_words, expected, 12, 32'd1);
            program_words.push_back(op_r(7'h00, 11, 10, 3'b100, 12));
            keep_result(program_words, expected, 12, a ^ b);
            program_words.push_back(op_r(7'h00, 11, 10, 3'b101, 12));
            keep_result(program_words, expected, 12, a >> b[4:0]);
            program_words.push_back(op_r(7'h20, 11, 10, 3'b101, 12));
            keep_result(program_words, expected, 12, $signed(a) >>> b[4:0]);
            program_words.push_back(op_r(7'h00, 11, 10, 3'b110, 12));
            keep_result(program_words, expected, 12, a | b);
            program_words.push_back(op_r(7'h00, 11, 10, 3'b111, 12));
            keep_result(program_words, expected, 12, a & b);

            // Immediate operations
            program_words.push_back(op_i(-5, 10, 3'b010, 12, 7'b0010011));
            keep_result(program_words, expected, 12, 32'd1);
            program_words.push_back(op_i(32'h06B, 11, 3'b010, 12, 7'b0010011));
            keep_result(program_words, expected, 12, 32'd0);
            program_words.push_back(op_i(32'h070, 11, 3'b011, 12, 7'b0010011));
            keep_result(program_words, expected, 12, 32'd1);
            program_words.push_back(op_i(32'h5A5, 10, 3'b100, 12, 7'b0010011));
            keep_result(program_words, expected, 12, a ^ 32'h5A5);
            program_words.push_back(op_i(32'h0F0, 10, 3'b110, 12, 7'b0010011));
            keep_result(program_words, expected, 12, a | 32'h0F0);
            program_words.push_back(op_i(-16, 10, 3'b111, 12, 7'b0010011));
            keep_result(program_words, expected, 12, a & 32'hFFFF_FFF0);
            program_words.push_back(op_i(7, 10, 3'b001, 12, 7'b0010011));
            keep_result(program_words, expected, 12, a << 7);
            program_words.push_back(op_i(9, 10, 3'b101, 12, 7'b0010011));
            keep_result(program_words, expected, 12, a >> 9);
            program_words.push_back(op_i(32'h409, 10, 3'b101, 12, 7'b0010011));
            keep_result(program_words, expected, 12, $signed(a) >>> 9);

            // AUIPC, and a JALR over one instruction
            jump = 4 * program_words.size();
            program_words.push_back({20'h12345, 5'd12, 7'b0010111});
            keep_result(program_words, expected, 12, jump + 32'h1234_5000);
            jump = 4 * program_words.size();
            program_words.push_back({20'h00000, 5'd13, 7'b0010111});
            program_words.push_back(op_i(12, 13, 3'b000, 12, 7'b1100111));
            program_words.push_back(op_i(0, 0, 0, 12, 7'b0010011));
            keep_result(program_words, expected, 12, jump + 8);

            // CSRs
            program_words.push_back(op_csr(12'h300, 0, 3'b010, 12));
            keep_result(program_words, expected, 12, 32'h0000_1800);
            program_words.push_back(op_csr(12'h301, 0, 3'b010, 12));
            keep_result(program_words, expected, 12, 32'h4000_0100);
            program_words.push_back(op_csr(12'h340, 10, 3'b001, 0));
            program_words.push_back(op_csr(12'h340, 11, 3'b011, 12));
            keep_result(program_words, expected, 12, a);
            program_words.push_back(op_csr(12'h340, 0, 3'b010, 12));
            keep_result(program_words, expected, 12, a & ~b);
            program_words.push_back(op_csr(12'h343, 11, 3'b001, 0));
            program_words.push_back(op_csr(12'h343, 0, 3'b010, 12));
            keep_result(program_words, expected, 12, b);
            program_words.push_back(op_lui(32'h00001, 13));
            program_words.push_back(op_i(-2048, 13, 3'b000, 13, 7'b0010011));
            program_words.push_back(op_csr(12'h304, 13, 3'b010, 0));
            program_words.push_back(op_csr(12'h304, 0, 3'b010, 12));
            keep_result(program_words, expected, 12, 32'h0000_0800);
            program_words.push_back(op_csr(12'h344, 0, 3'b010, 12));
            keep_result(program_words, expected, 12, 32'h0);

            // x16 and x24 differ only in bit 3 of their number
            program_words.push_back(op_i(32'h161, 0, 3'b000, 16, 7'b0010011));
            program_words.push_back(op_i(32'h242, 0, 3'b000, 24, 7'b0010011));
            repeat (3) program_words.push_back(op_i(0, 0, 3'b000, 0, 7'b0010011));
            keep_result(program_words, expected, 16, 32'h161);
            keep_result(program_words, expected, 24, 32'h242);

            // Register bus: stores to data words 56 and 57, loads of word 58
            program_words.push_back(op_lui(32'h20000, 9));
            program_words.push_back(op_lui(32'h2000C, 14));
            program_words.push_back(op_s(32'h0E0, 9, 14, 3'b010));
            program_words.push_back(op_r(7'h00, 10, 9, 3'b110, 15));
            program_words.push_back(op_s(32'h0E4, 15, 14, 3'b010));
            program_words.push_back(op_i(32'h0E8, 14, 3'b101, 12, 7'b0000011));
            keep_result(program_words, expected, 12, 32'h0000_5678);
            program_words.push_back(op_i(32'h0EA, 14, 3'b001, 12, 7'b0000011));
            keep_result(program_words, expected, 12, 32'hFFFF_9234);
            program_words.push_back(op_i(32'h0E8, 14, 3'b001, 12, 7'b0000011));
            keep_result(program_words, expected, 12, 32'h0000_5678);
            program_words.push_back(op_i(32'h0EA, 14, 3'b101, 12, 7'b0000011));
            keep_result(program_words, expected, 12, 32'h0000_9234);
            program_words.push_back(op_i(32'h0EB, 14, 3'b000, 12, 7'b0000011));
            keep_result(program_words, expected, 12, 32'hFFFF_FF92);
            program_words.push_back(op_i(32'h0E8, 14, 3'b100, 12, 7'b0000011));
            keep_result(program_words, expected, 12, 32'h0000_0078);

            program_words.push_back(op_i(1, 0, 3'b000, 12, 7'b0010011));
            program_words.push_back(op_s(12, 12, 8, 3'b010));
            program_words.push_back(op_jal(0, 0));

            words.delete();
            foreach (program_words[index]) words[index] = program_words[index];
            for (int index = 16; index < 60; index++) reg_write(DMEM + index, 32'h0);
            reg_write(DMEM + 58, 32'h9234_5678);
            run_program(words, "D");
            check_results(expected, "D");
            expect_read(DMEM + 56, 32'hFFFFFFFF, 32'h2000_0000, "program D register-bus store");
            expect_read(DMEM + 57, 32'hFFFFFFFF, a | 32'h2000_0000, "program D register-bus store");

            // Program E: a stop returns the CSRs to their reset values
            expected.delete();
            program_words.delete();
            program_words.push_back(op_lui(32'h10000, 8));
            program_words.push_back(op_csr(12'h304, 0, 3'b010, 12));
            keep_result(program_words, expected, 12, 32'h0);
            program_words.push_back(op_csr(12'h340, 0, 3'b010, 12));
            keep_result(program_words, expected, 12, 32'h0);
            program_words.push_back(op_csr(12'h343, 0, 3'b010, 12));
            keep_result(program_words, expected, 12, 32'h0);
            program_words.push_back(op_csr(12'h300, 0, 3'b010, 12));
            keep_result(program_words, expected, 12, 32'h0000_1800);
            program_words.push_back(op_i(1, 0, 3'b000, 12, 7'b0010011));
            program_words.push_back(op_s(12, 12, 8, 3'b010));
            program_words.push_back(op_jal(0, 0));
            words.delete();
            foreach (program_words[index]) words[index] = program_words[index];
            for (int index = 16; index < 20; index++) reg_write(DMEM + index, 32'hFFFF_FFFF);
            run_program(words, "E");
            check_results(expected, "E");
            program_words.delete();
        end

        // Checksum program, with the host in data memory while it runs
        reg_write(MCU_CTRL, 32'h0);
        reg_write(PROV, 32'h1);

        // Data: sixteen words, the low byte of odd ones zero
        for (int index = 0; index < 16; index++) begin
            logic [31:0] value = {8'h10 + index[7:0], 8'h3C, (index % 2) ? 8'h00 : 8'h77, 8'h01 + index[7:0]};
            reg_write(DMEM + index, value);
            sum += value;
            if (value[15:8] != 8'h00) sum += 32'h1;
        end
        for (int index = 64; index < 72; index++) reg_write(DMEM + index, 32'h0);

        program_words.push_back(op_lui(32'h10000, 1));             // x1 = data base
        program_words.push_back(op_i(0, 0, 0, 2, 7'b0010011));      // x2 = 0
        program_words.push_back(op_i(16, 0, 0, 3, 7'b0010011));     // x3 = 16
        loop = program_words.size();
        program_words.push_back(op_i(0, 1, 3'b010, 4, 7'b0000011)); // lw x4, 0(x1)
        program_words.push_back(op_r(0, 4, 2, 0, 2));               // add x2, x2, x4
        program_words.push_back(op_i(1, 1, 3'b100, 5, 7'b0000011)); // lbu x5, 1(x1)
        program_words.push_back(op_b(8, 0, 5, 3'b000));             // beq x5, x0, +8
        program_words.push_back(op_i(1, 2, 0, 2, 7'b0010011));      // addi x2, x2, 1
        program_words.push_back(op_i(4, 1, 0, 1, 7'b0010011));      // addi x1, x1, 4
        program_words.push_back(op_i(-1, 3, 0, 3, 7'b0010011));     // addi x3, x3, -1
        program_words.push_back(op_b((loop - program_words.size()) * 4, 0, 3, 3'b001)); // bne x3, x0, loop
        program_words.push_back(op_lui(32'h10000, 6));              // x6 = data base
        program_words.push_back(op_s(256, 2, 6, 3'b010));           // sw x2, 256(x6)
        program_words.push_back(op_lui(32'h20000, 7));              // x7 = register bus
        program_words.push_back(op_i(32'h400, 7, 3'b010, 8, 7'b0000011)); // lw x8, PROV
        program_words.push_back(op_s(260, 8, 6, 3'b010));           // sw x8, 260(x6)
        program_words.push_back(op_i(1, 0, 0, 9, 7'b0010011));      // x9 = 1
        program_words.push_back(op_s(264, 9, 6, 3'b010));           // sw x9, 264(x6)
        stub = program_words.size();
        program_words.push_back(op_jal(0, 0));                      // spin until patched
        program_words.push_back(op_i(2, 0, 0, 9, 7'b0010011));      // x9 = 2
        program_words.push_back(op_s(268, 9, 6, 3'b010));           // sw x9, 268(x6)
        program_words.push_back(op_jal(0, 0));
        foreach (program_words[index]) reg_write(IMEM + index, program_words[index]);
        foreach (program_words[index]) expect_read(IMEM + index, 32'hFFFFFFFF, program_words[index], "instruction memory");

        reg_write(MCU_CTRL, 32'h1);
        for (int index = 0; index < 16; index++) begin
            expect_read(DMEM + index, 32'hFFFFFFFF,
                        {8'h10 + index[7:0], 8'h3C, (index % 2) ? 8'h00 : 8'h77, 8'h01 + index[7:0]},
                        "data memory while the MCU runs");
        end
        for (int poll = 0; poll < 200; poll++) begin
            reg_read(DMEM + 66, data);
            if (data == 32'h1) break;
        end
        if (data != 32'h1) fail("MCU program did not finish");
        expect_read(DMEM + 64, 32'hFFFFFFFF, sum, "MCU sum with load-use pairs");
        expect_read(DMEM + 65, 32'h3, 32'h1, "MCU read of PROV over the register bus");

        // Patch the spin loop while the MCU fetches it
        reg_write(IMEM + stub, op_jal(4, 0));
        for (int poll = 0; poll < 200; poll++) begin
            reg_read(DMEM + 67, data);
            if (data == 32'h2) break;
        end
        if (data != 32'h2) fail("instruction-memory write while running did not take effect");
        expect_read(ID, 32'hFFFFFFFF, ID_VALUE, "identification");
    endtask

    // ------------------------------------------------------------------------
    // power: short power-up for the four-state simulator
    // ------------------------------------------------------------------------

    task automatic run_power();
        set_rate(1'b1);
        expect_read(RATE, 32'h1, 32'h1, "rate after power-up");
        expect_read(CLKSTAT, 32'h3C0, 32'h280, "clock muxes after power-up");
        reg_write(IRQ_EN, 32'h7);
        reg_write(REGIRQ_EN, 32'h3);
        wait_frames(0.05);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        real watchdog_ns;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        random_state = 32'h1234_5678 ^ seed;
        void'(random_next());

        watchdog_ns = 12.0e6;
        fork
            begin
                #(watchdog_ns);
                $display("[%0t] watchdog expired in run %s", $realtime, test_name);
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        // Runs at one rate stop the other rate's clocks once the muxes are on
        // their own
        one_rate = (test_name != "rate" && test_name != "clocks");
        line_follow = (test_name == "sts48c" || test_name == "rate" || test_name == "resets" || test_name == "tsi" ||
                       test_name == "recentre");
        power_up();
        if (test_name == "workload" || test_name == "sts48c" || test_name == "recentre") keep_rate_clocks(1'b0);

        // The programs need only the core and the host port
        if (test_name == "mcu") begin
            for (int source = 1; source < 4; source++) stop_clock(source, 1'b0, 1'b0);
        end
        case (test_name)
            "workload": run_workload();
            "stm4":     run_stm4(51.438, "stm4_words_per_cycle");
            "sts48c":   run_sts48c();
            "rate":     run_rate();
            "resets":   run_resets();
            "clocks":   run_clocks();
            "pointers": run_pointers();
            "overhead": run_overhead();
            "tsi":      run_tsi();
            "recentre": run_recentre();
            "mcu":      run_mcu();
            "power":    run_power();
            default:    fail($sformatf("unknown run %s", test_name));
        endcase

        $display("run %s: %0d failures, %0.1f us simulated", test_name, failures, $realtime / 1000.0);
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
