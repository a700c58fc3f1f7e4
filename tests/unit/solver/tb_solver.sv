// Unit bench of orxeq_solver against model/solver.py vectors
`timescale 1ns/1ps
module tb_solver;

    localparam int MAX_SOLVES = 600;
    localparam int WORDS = 182;
    localparam int TIMEOUT = 2000;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         solve_start = 1'b0;
    logic         solve_kind = 1'b0;
    logic         solve_conjugate = 1'b0;
    logic         solve_done;
    logic [191:0] new_taps;
    logic [25:0]  tau_step;
    logic [31:0]  freq_step;
    logic         step_small;
    logic         freq_small;
    logic [6:0]   pivot_fail;
    logic         singular;
    logic         sys_en, sys_wen;
    logic [6:0]   sys_addr;
    logic [63:0]  sys_wdata, sys_rdata;

    logic [63:0] vectors [1 + MAX_SOLVES * WORDS];

    always #0.47059 clk = !clk;

    orxeq_solver dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .solve_start     (solve_start),
        .solve_kind      (solve_kind),
        .solve_conjugate (solve_conjugate),
        .solve_done      (solve_done),
        .new_taps        (new_taps),
        .tau_step        (tau_step),
        .freq_step       (freq_step),
        .step_small      (step_small),
        .freq_small      (freq_small),
        .pivot_fail      (pivot_fail),
        .singular        (singular),
        .sys_en          (sys_en),
        .sys_wen         (sys_wen),
        .sys_addr        (sys_addr),
        .sys_wdata       (sys_wdata),
        .sys_rdata       (sys_rdata)
    );

    solver_ram u_system (
        .clk     (clk),
        .ce_in   (sys_en),
        .we_in   (sys_wen),
        .addr_in (sys_addr),
        .wd_in   (sys_wdata),
        .rd_out  (sys_rdata)
    );

    // Write log of the u_system port
    // A read of an address the solver writes must come after its write, at the
    // earliest in the next cycle. Reads in that next cycle are the ones the
    // read-after-write hold released, and are counted.
    int          write_count [128];
    logic [63:0] first_write [128];
    int          last_write [128];
    int          port_cycle = 0;
    int          early_reads = 0;
    int          held_reads = 0;

    always @(posedge clk) begin
        port_cycle++;
        if (sys_en && sys_wen) begin
            if (write_count[sys_addr] == 0) begin
                first_write[sys_addr] = sys_wdata;
            end
            write_count[sys_addr]++;
            last_write[sys_addr] = port_cycle;
        end
        if (sys_en && !sys_wen && sys_addr >= 7'd64) begin
            if (write_count[sys_addr] == 0) begin
                early_reads++;
            end else if (last_write[sys_addr] == port_cycle - 1) begin
                held_reads++;
            end
        end
    end

    int errors = 0;

    task automatic check(input string name, input logic [63:0] got, input logic [63:0] want, input int index);
        if (got !== want) begin
            errors++;
            if (errors < 40) begin
                $display("solve %0d %s: got %h want %h", index, name, got, want);
            end
        end
    endtask

    function automatic logic [63:0] fill_word(input int address);
        return {16'hA5A5, 41'd0, 7'(address)};
    endfunction

    initial begin
        string path;
        int    solves;
        int    cycles;
        int    worst [2];
        int    budget [2];

        worst  = '{0, 0};
        budget = '{400, 800};
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("BENCH FAIL no +vectors=FILE");
            $finish;
        end
        $readmemh(path, vectors);
        solves = int'(vectors[0]);
        if (solves == 0 || solves > MAX_SOLVES) begin
            $display("BENCH FAIL %0d solves in %s", solves, path);
            $finish;
        end

        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        for (int c = 0; c < solves; c++) begin
            int   base;
            int   want_cycles;
            logic filter;

            base        = 1 + c * WORDS;
            filter      = vectors[base][0];
            want_cycles = int'(vectors[base][31:16]);
            for (int a = 0; a < 128; a++) begin
                u_system.mem[a] = (a < 44) ? vectors[base + 1 + a] : fill_word(a);
                write_count[a]  = 0;
                first_write[a]  = 64'd0;
            end
            solve_kind      = filter;
            solve_conjugate = vectors[base][1];

            @(posedge clk);
            solve_start = 1'b1;
            @(posedge clk);
            solve_start = 1'b0;
            cycles = 1;
            while (!solve_done && cycles < TIMEOUT) begin
                @(posedge clk);
                cycles++;
            end
            if (cycles > worst[filter]) begin
                worst[filter] = cycles;
            end

            for (int t = 0; t < 6; t++) begin
                check($sformatf("tap%0d", t), {32'd0, new_taps[32 * t +: 32]}, vectors[base + 45 + t], c);
            end
            check("tau", {38'd0, tau_step}, vectors[base + 51], c);
            check("freq", {32'd0, freq_step}, vectors[base + 52], c);
            check("flags", {54'd0, freq_small, singular, step_small, pivot_fail}, vectors[base + 53], c);
            for (int a = 0; a < 64; a++) begin
                check($sformatf("writes to %0d", a), 64'(write_count[a]), 64'd0, c);
            end
            for (int a = 64; a < 128; a++) begin
                check($sformatf("mem%0d", a), u_system.mem[a], vectors[base + 54 + a - 64], c);
                check($sformatf("writes to %0d", a), 64'(write_count[a]), 64'(vectors[base + 118 + a - 64][63:56]), c);
                check($sformatf("first write to %0d", a), first_write[a], {8'd0, vectors[base + 118 + a - 64][55:0]}, c);
            end
            check("cycles", 64'(cycles), 64'(want_cycles), c);
            if (cycles > budget[filter]) begin
                errors++;
                $display("solve %0d: %0d cycles, over the budget of %0d", c, cycles, budget[filter]);
            end
            $display("solve %0d: %s, %0d cycles from solve_start to solve_done", c, filter ? "filter" : "alignment",
                     cycles);
        end

        if (early_reads != 0) begin
            errors++;
            $display("%0d reads of u_system before the write of their address", early_reads);
        end
        $display("FIGURE reads_right_after_write %0d", held_reads);
        $display("FIGURE alignment_cycles %0d", worst[0]);
        $display("FIGURE filter_cycles %0d", worst[1]);
        $display("FIGURE two_alignments_and_filter %0d", 2 * worst[0] + worst[1]);
        if (errors == 0) begin
            $display("BENCH PASS %0d solves", solves);
        end else begin
            $display("BENCH FAIL %0d mismatches", errors);
        end
        $finish;
    end

endmodule
