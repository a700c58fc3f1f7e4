// Unit bench of orxeq_solver against model/solver.py vectors
`timescale 1ns/1ps
module tb_solver;

    localparam int CASES = 33;
    localparam int WORDS = 123;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         solve_start = 1'b0;
    logic         solve_done;
    logic [191:0] cur_taps = '0;
    logic [191:0] new_taps;
    logic [25:0]  tau_step;
    logic [31:0]  freq_step;
    logic         step_small;
    logic [7:0]   pivot_fail;
    logic         singular;
    logic         sys_en, sys_wen;
    logic [6:0]   sys_addr;
    logic [63:0]  sys_wdata, sys_rdata;

    logic [63:0] vectors [CASES * WORDS];

    always #0.47059 clk = !clk;

    orxeq_solver dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .solve_start (solve_start),
        .solve_done  (solve_done),
        .cur_taps    (cur_taps),
        .new_taps    (new_taps),
        .tau_step    (tau_step),
        .freq_step   (freq_step),
        .step_small  (step_small),
        .pivot_fail  (pivot_fail),
        .singular    (singular),
        .sys_en      (sys_en),
        .sys_wen     (sys_wen),
        .sys_addr    (sys_addr),
        .sys_wdata   (sys_wdata),
        .sys_rdata   (sys_rdata)
    );

    solver_ram u_system (
        .clk     (clk),
        .ce_in   (sys_en),
        .we_in   (sys_wen),
        .addr_in (sys_addr),
        .wd_in   (sys_wdata),
        .rd_out  (sys_rdata)
    );

    int errors = 0;
    int cycles;
    int worst = 0;

    task automatic check(input string name, input logic [63:0] got, input logic [63:0] want, input int index);
        if (got !== want) begin
            errors++;
            if (errors < 40) begin
                $display("case %0d %s: got %h want %h", index, name, got, want);
            end
        end
    endtask

    initial begin
        $readmemh("tests/unit/solver/solver_vectors.hex", vectors);
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        for (int c = 0; c < CASES; c++) begin
            int base;
            base = c * WORDS;
            for (int a = 0; a < 128; a++) begin
                u_system.mem[a] = (a < 44) ? vectors[base + a] : 64'd0;
            end
            for (int t = 0; t < 6; t++) begin
                cur_taps[32 * t +: 32] = vectors[base + 44 + t][31:0];
            end
            @(posedge clk);
            solve_start = 1'b1;
            @(posedge clk);
            solve_start = 1'b0;
            cycles = 1;
            while (!solve_done && cycles < 2000) begin
                @(posedge clk);
                cycles++;
            end
            if (cycles > worst) begin
                worst = cycles;
            end
            for (int t = 0; t < 6; t++) begin
                check($sformatf("tap%0d", t), {32'd0, new_taps[32 * t +: 32]}, vectors[base + 50 + t], c);
            end
            check("tau", {38'd0, tau_step}, vectors[base + 56], c);
            check("freq", {32'd0, freq_step}, vectors[base + 57], c);
            check("flags", {54'd0, singular, step_small, pivot_fail}, vectors[base + 58], c);
            for (int a = 64; a < 128; a++) begin
                check($sformatf("mem%0d", a), u_system.mem[a], vectors[base + 59 + a - 64], c);
            end
            $display("case %0d: %0d cycles from solve_start to solve_done", c, cycles);
        end

        $display("FIGURE solver_cycles %0d", worst);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d mismatches", errors);
        end
        $finish;
    end

endmodule
