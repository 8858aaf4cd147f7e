// ============================================================================
// tb_select_change.sv
// Select-change test for the glitch-free clock mux
// ============================================================================

`timescale 1ns / 1ps

module tb_select_change;

    // ------------------------------------------------------------------------
    // Settings from plusargs
    // ------------------------------------------------------------------------

    real    period_a      = 12.860;
    real    period_b      = 51.440;
    int     switches      = 1000;
    int     seed          = 1;
    string  mux_name      = "core";
    real    tolerance     = 0.005;

    real    shorter_phase;

    initial begin
        void'($value$plusargs("period_a=%f", period_a));
        void'($value$plusargs("period_b=%f", period_b));
        void'($value$plusargs("switches=%d", switches));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("mux=%s", mux_name));
        shorter_phase = (period_a < period_b ? period_a : period_b) / 2.0;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic       clk_a     = 1'b0;
    logic       clk_b     = 1'b0;
    logic       scan_clk  = 1'b0;
    logic       scan_mode = 1'b0;
    logic       select_b  = 1'b0;
    logic       all_rst_n = 1'b0;
    logic       absent_a  = 1'b0;
    logic       absent_b  = 1'b0;
    wire        toggle_a;
    wire        toggle_b;
    wire  [1:0] arm_on;
    wire        clk_out;

    adm_clk_mux dut (
        .clk_a     (clk_a),
        .clk_b     (clk_b),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .select_b  (select_b),
        .all_rst_n (all_rst_n),
        .absent_a  (absent_a),
        .absent_b  (absent_b),
        .toggle_a  (toggle_a),
        .toggle_b  (toggle_b),
        .arm_on    (arm_on),
        .clk_out   (clk_out)
    );

    // ------------------------------------------------------------------------
    // Source clocks
    // ------------------------------------------------------------------------

    // A stretch lengthens one low phase to move the clock's phase. A stop
    // parks the clock at the given level until it is released.
    real  stretch_a = 0.0;
    real  stretch_b = 0.0;
    bit   stop_a    = 1'b0;
    bit   stop_b    = 1'b0;
    bit   stop_level_a;
    bit   stop_level_b;

    initial begin
        #(period_a / 3.0);
        forever begin
            #(period_a / 2.0) clk_a = 1'b1;
            if (stop_a && stop_level_a) wait (!stop_a);
            #(period_a / 2.0) clk_a = 1'b0;
            if (stop_a && !stop_level_a) wait (!stop_a);
            if (stretch_a > 0.0) begin
                #(stretch_a);
                stretch_a = 0.0;
            end
        end
    end

    initial begin
        forever begin
            #(period_b / 2.0) clk_b = 1'b1;
            if (stop_b && stop_level_b) wait (!stop_b);
            #(period_b / 2.0) clk_b = 1'b0;
            if (stop_b && !stop_level_b) wait (!stop_b);
            if (stretch_b > 0.0) begin
                #(stretch_b);
                stretch_b = 0.0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output phase check
    // ------------------------------------------------------------------------

    realtime last_rise_a = -1.0e9;
    realtime last_fall_a = -1.0e9;
    realtime last_rise_b = -1.0e9;
    realtime last_fall_b = -1.0e9;
    realtime last_edge   = 0.0;
    bit      checking    = 1'b0;
    bit      edge_seen   = 1'b0;
    int      violations  = 0;
    real     min_phase   = 1.0e9;

    always @(clk_a) begin
        if (clk_a) last_rise_a = $realtime;
        else       last_fall_a = $realtime;
    end

    always @(clk_b) begin
        if (clk_b) last_rise_b = $realtime;
        else       last_fall_b = $realtime;
    end

    // Switch bookkeeping
    bit      switching    = 1'b0;
    bit      old_is_b;
    realtime old_last     = 0.0;
    realtime new_first    = 0.0;
    bit      switch_done  = 1'b0;

    always @(clk_out) begin
        realtime now;
        realtime since_a;
        realtime since_b;
        bit      follows_input;
        now = $realtime;

        if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
            if (checking) begin
                $error("%s: clk_out unknown at %0.3f ns", mux_name, now);
                violations++;
            end
        end else begin
            // Output phase against the shorter input phase
            if (checking && edge_seen) begin
                if (now - last_edge < min_phase) min_phase = now - last_edge;
                if (now - last_edge < shorter_phase - tolerance) begin
                    $error("%s: %s phase of %0.3f ns ends at %0.3f ns, shorter input phase %0.3f ns",
                           mux_name, clk_out ? "low" : "high", now - last_edge, now, shorter_phase);
                    violations++;
                end
            end
            last_edge = now;
            edge_seen = 1'b1;

            // Every output edge follows an input edge of the same sense
            since_a       = now - (clk_out ? last_rise_a : last_fall_a);
            since_b       = now - (clk_out ? last_rise_b : last_fall_b);
            follows_input = since_a < 1.0 || since_b < 1.0;

            if (checking && !follows_input) begin
                $error("%s: output edge at %0.3f ns follows neither input", mux_name, now);
                violations++;
            end

            // The first rise once only the new arm is on ends the switch.
            // Equal periods can make both inputs edge together, so the
            // source alone cannot tell old from new.
            if (switching) begin
                if (!clk_out) begin
                    old_last = now;
                end else if (arm_on === (old_is_b ? 2'b01 : 2'b10)) begin
                    new_first   = now;
                    switching   = 1'b0;
                    switch_done = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int  log_file;
    int  done_count [2];
    int  quarter_count [2];
    real min_fraction [2];
    real min_gap [2];

    // Switch to the other arm at the current time and wait until it runs
    task automatic switch_over(input int index);
        realtime started;
        real     period_new;
        real     gap;
        real     fraction;
        real     waited;
        int      direction;

        direction   = select_b ? 1 : 0;
        old_is_b    = select_b;
        old_last    = $realtime;
        switch_done = 1'b0;
        switching   = 1'b1;
        started     = $realtime;
        select_b    = !select_b;

        waited = 0.0;
        while (!switch_done && waited < 40.0 * period_b) begin
            #(1.0);
            waited = waited + 1.0;
        end

        if (!switch_done) begin
            $error("%s: switch %0d did not complete", mux_name, index);
            violations++;
            switching = 1'b0;
            return;
        end

        // Let the enable flops settle before checking the arm state
        #(3.0 * period_b);
        if (arm_on !== (select_b ? 2'b10 : 2'b01)) begin
            $error("%s: switch %0d left arm_on at %b", mux_name, index, arm_on);
            violations++;
        end

        period_new = select_b ? period_b : period_a;
        gap        = new_first - old_last;
        fraction   = (gap - period_new * $floor(gap / period_new)) / period_new;
        done_count[direction]++;
        if (fraction < 0.25) quarter_count[direction]++;
        if (fraction < min_fraction[direction]) min_fraction[direction] = fraction;
        if (gap < min_gap[direction]) min_gap[direction] = gap;

        $fdisplay(log_file, "%5d %s %12.3f %12.3f %12.3f %9.3f %6.3f",
                  index, direction ? "b>a" : "a>b", started, old_last, new_first, gap, fraction);
    endtask

    // A stopped selected clock: the absent flag must clear its arm
    task automatic stopped_clock(input bit clock_b, input bit level, input int index);
        realtime stop_time;

        if (select_b != clock_b) switch_over(index);
        if (clock_b) begin
            stop_level_b = level;
            stop_b       = 1'b1;
        end else begin
            stop_level_a = level;
            stop_a       = 1'b1;
        end
        #(4.0 * period_b);
        stop_time = $realtime;
        if (clock_b) absent_b = 1'b1;
        else         absent_a = 1'b1;

        // The stuck arm must drop, so the output may stay long in one state
        checking  = 1'b0;
        #(2.0 * period_b);
        checking  = 1'b1;
        edge_seen = 1'b0;
        switch_over(index + 1);

        if (clock_b) stop_b = 1'b0;
        else         stop_a = 1'b0;
        #(4.0 * period_b);
        if (clock_b) absent_b = 1'b0;
        else         absent_a = 1'b0;
        #(4.0 * period_b);
        $fdisplay(log_file, "# clock %s stopped %s at %0.3f ns, switched away",
                  clock_b ? "b" : "a", level ? "high" : "low", stop_time);
    endtask

    initial begin
        string log_name;
        real   wait_time;

        for (int i = 0; i < 2; i++) begin
            done_count[i]    = 0;
            quarter_count[i] = 0;
            min_fraction[i]  = 1.0;
            min_gap[i]       = 1.0e9;
        end

        #1;
        void'($urandom(seed));
        log_name = {"select_change_", mux_name, ".log"};
        log_file = $fopen(log_name, "w");
        $fdisplay(log_file, "# %s mux, periods %0.3f ns and %0.3f ns, shorter input phase %0.3f ns",
                  mux_name, period_a, period_b, shorter_phase);
        $fdisplay(log_file, "# index dir    select_ns   old_last_ns  new_first_ns    gap_ns  phase");

        // Reset with arm A selected
        #(5.0 * period_b);
        all_rst_n = 1'b1;
        #(10.0 * period_b);
        if (arm_on !== 2'b01) begin
            $error("%s: arm A not on after reset (arm_on %b)", mux_name, arm_on);
            violations++;
        end
        checking = 1'b1;

        for (int index = 0; index < switches; index++) begin
            // Random phase for the idle clock, then a random select time
            if (select_b) stretch_a = period_a * $urandom_range(0, 99999) / 100000.0;
            else          stretch_b = period_b * $urandom_range(0, 99999) / 100000.0;
            wait_time = 2.0 * period_b * $urandom_range(0, 99999) / 100000.0 + 2.0 * period_b;
            #(wait_time);
            switch_over(index);
        end

        stopped_clock(1'b0, 1'b1, switches);
        stopped_clock(1'b0, 1'b0, switches + 2);
        stopped_clock(1'b1, 1'b1, switches + 4);
        stopped_clock(1'b1, 1'b0, switches + 6);

        // Summary
        $display("%s mux: %0d switches a>b, %0d b>a", mux_name, done_count[0], done_count[1]);
        $display("%s mux: under a quarter period: %0d a>b (min %0.3f), %0d b>a (min %0.3f)",
                 mux_name, quarter_count[0], min_fraction[0], quarter_count[1], min_fraction[1]);
        $display("%s mux: shortest switch gap %0.3f ns a>b, %0.3f ns b>a",
                 mux_name, min_gap[0], min_gap[1]);
        $display("%s mux: shortest output phase %0.3f ns, ratio to shorter input phase %0.3f",
                 mux_name, min_phase, min_phase / shorter_phase);
        $fdisplay(log_file, "# shortest output phase %0.3f ns, ratio %0.3f, violations %0d",
                  min_phase, min_phase / shorter_phase, violations);
        $fclose(log_file);

        if (quarter_count[0] == 0 || quarter_count[1] == 0) begin
            $error("%s: no switch under a quarter period in one direction", mux_name);
            violations++;
        end
        if (done_count[0] + done_count[1] < switches) begin
            $error("%s: only %0d of %0d switches completed", mux_name, done_count[0] + done_count[1], switches);
            violations++;
        end

        if (violations == 0) begin
            $display("SELECT-CHANGE PASS %s", mux_name);
        end else begin
            $display("SELECT-CHANGE FAIL %s: %0d violations", mux_name, violations);
        end
        $finish;
    end

endmodule
