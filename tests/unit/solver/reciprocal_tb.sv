// Unit bench of orxeq_reciprocal against model/solver.py, over the normalized inputs and a list of others
`timescale 1ns/1ps
module reciprocal_tb;

    localparam int UNITS = 8;
    localparam int SWEEP = 1 << 22;
    localparam int MAX_LIST = 1 << 17;
    localparam int LATENCY = 19;
    localparam int ZERO_LATENCY = 2;
    localparam int ERRORS_SHOWN = 3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic running = 1'b0;

    always #0.5 clk = !clk;

    // Vectors
    // A sweep word holds q of the normalized input n = 2^22 + i in [22:0]. A list word holds the value in
    // [31:0], count in [37:32], q in [60:38], in bit 62 whether the value is one of those aimed at the rounding of
    // n, and in bit 63 whether it normalizes to an input that the carry-save mutant changes. Bit 23 of a sweep word
    // and bit 61 of a list word are always set, so a word that a short file left out fails as missing.
    logic [23:0] sweep [SWEEP];
    logic [63:0] list [1 + MAX_LIST];
    int          stride = 1;
    int          swept;
    int          total;

    function automatic logic [31:0] value_at(input int index);
        return index < swept ? 32'(SWEEP + index * stride) : list[1 + index - swept][31:0];
    endfunction

    function automatic logic [29:0] result_at(input int index);
        return index < swept ? {sweep[index * stride], 6'd23} : list[1 + index - swept][61:32];
    endfunction

    function automatic logic flagged_at(input int index);
        return index >= swept && list[1 + index - swept][63];
    endfunction

    function automatic logic rounding_at(input int index);
        return index >= swept && list[1 + index - swept][62];
    endfunction

    // Units
    // Each copy takes every UNITS-th input, so that the sweep needs fewer cycles.
    int   sweep_checked [UNITS];
    int   sweep_errors [UNITS];
    int   list_checked [UNITS];
    int   list_errors [UNITS];
    int   flagged_checked [UNITS];
    int   flagged_errors [UNITS];
    int   rounding_checked [UNITS];
    int   rounding_errors [UNITS];
    logic finished [UNITS];

    for (genvar u = 0; u < UNITS; u++) begin : g_unit
        logic        start;
        logic [31:0] value;
        logic        done;
        logic [22:0] quotient;
        logic [5:0]  count;
        logic        busy;
        int          index;
        int          next;
        int          cycles;
        int          shown;

        orxeq_reciprocal u_reciprocal (
            .clk      (clk),
            .rst_n    (rst_n),
            .start    (start),
            .value    (value),
            .done     (done),
            .quotient (quotient),
            .count    (count)
        );

        always @(posedge clk) begin
            automatic logic ended = busy && (done || cycles > LATENCY + 4);

            start <= 1'b0;
            if (!running) begin
                busy        <= 1'b0;
                next        <= u;
                shown       <= 0;
                finished[u] <= 1'b0;
            end else begin
                if (ended) begin
                    automatic logic [29:0] want = result_at(index);
                    automatic int          want_cycles = value == 0 ? ZERO_LATENCY : LATENCY;
                    automatic logic        missing = want[29] !== 1'b1;
                    automatic logic        wrong = missing || !done || {quotient, count} !== want[28:0] ||
                                                   cycles != want_cycles;

                    if (index < swept) begin
                        sweep_checked[u]++;
                        sweep_errors[u] += int'(wrong);
                    end else begin
                        list_checked[u]++;
                        list_errors[u] += int'(wrong);
                        if (flagged_at(index)) begin
                            flagged_checked[u]++;
                            flagged_errors[u] += int'(wrong);
                        end
                        if (rounding_at(index)) begin
                            rounding_checked[u]++;
                            rounding_errors[u] += int'(wrong);
                        end
                    end
                    if (wrong && shown < ERRORS_SHOWN) begin
                        shown <= shown + 1;
                        if (missing) begin
                            $display("ERROR value %h: no vector", value);
                        end else if (!done) begin
                            $display("ERROR value %h: no done after %0d cycles", value, cycles);
                        end else begin
                            $display("ERROR value %h: q %h count %0d after %0d cycles, want q %h count %0d after %0d",
                                     value, quotient, count, cycles, want[28:6], want[5:0], want_cycles);
                        end
                    end
                end

                // The next input is offered at the edge that sees done, when the unit is back in IDLE.
                if (busy && !ended) begin
                    cycles <= cycles + 1;
                end else if (next < total) begin
                    start  <= 1'b1;
                    value  <= value_at(next);
                    index  <= next;
                    next   <= next + UNITS;
                    busy   <= 1'b1;
                    cycles <= 0;
                end else begin
                    busy        <= 1'b0;
                    finished[u] <= 1'b1;
                end
            end
        end
    end

    // Run
    function automatic logic all_finished();
        for (int u = 0; u < UNITS; u++) begin
            if (!finished[u]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic int add_up(input int counts [UNITS]);
        int sum = 0;
        for (int u = 0; u < UNITS; u++) begin
            sum += counts[u];
        end
        return sum;
    endfunction

    initial begin
        string sweep_path;
        string list_path;
        int    listed;
        int    errors;

        for (int u = 0; u < UNITS; u++) begin
            sweep_checked[u]    = 0;
            sweep_errors[u]     = 0;
            list_checked[u]     = 0;
            list_errors[u]      = 0;
            flagged_checked[u]  = 0;
            flagged_errors[u]   = 0;
            rounding_checked[u] = 0;
            rounding_errors[u]  = 0;
            finished[u]         = 1'b0;
        end

        if (!$value$plusargs("sweep=%s", sweep_path) || !$value$plusargs("list=%s", list_path)) begin
            $display("BENCH FAIL no +sweep=FILE or +list=FILE");
            $finish;
        end
        void'($value$plusargs("stride=%d", stride));
        if (stride < 1 || SWEEP % stride != 0) begin
            $display("BENCH FAIL stride %0d does not divide the sweep", stride);
            $finish;
        end
        swept = SWEEP / stride;

        $readmemh(sweep_path, sweep);
        $readmemh(list_path, list);
        listed = $isunknown(list[0]) ? 0 : int'(list[0]);
        if (listed == 0 || listed > MAX_LIST) begin
            $display("BENCH FAIL %0d list values in %s", listed, list_path);
            $finish;
        end
        total = swept + listed;

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        running <= 1'b1;
        repeat (2) @(posedge clk);
        wait (all_finished());
        @(posedge clk);

        $display("sweep: %0d normalized inputs (every %0d), %0d mismatches", add_up(sweep_checked), stride,
                 add_up(sweep_errors));
        $display("list: %0d values, %0d mismatches", add_up(list_checked), add_up(list_errors));
        $display("list values of changed inputs: %0d, %0d mismatches", add_up(flagged_checked),
                 add_up(flagged_errors));
        $display("list values at the rounding of n: %0d, %0d mismatches", add_up(rounding_checked),
                 add_up(rounding_errors));
        errors = add_up(sweep_errors) + add_up(list_errors);
        if (add_up(sweep_checked) + add_up(list_checked) != total) begin
            $display("BENCH FAIL %0d of %0d inputs checked", add_up(sweep_checked) + add_up(list_checked), total);
        end else if (errors != 0) begin
            $display("BENCH FAIL %0d mismatches in %0d inputs", errors, total);
        end else begin
            $display("BENCH PASS %0d inputs", total);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #50000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
