// Unit bench of orxeq_capture with two capture banks
`timescale 1ns/1ps

module capture_tb;

  logic clk = 1'b0;
  always #0.47 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         rst_n_early = 1'b0;
  logic [31:0]  s_tdata = '0;
  logic         s_tvalid = 1'b0;
  logic         s_tready;
  logic         start = 1'b0;
  logic         start_pair = 1'b0;
  logic         capturing;
  logic         done;
  logic         write_a;
  logic         write_b;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  // The synchronous reset follows the early one by a cycle, as in orxeq_reset_sync
  always @(posedge clk) begin
    rst_n <= rst_n_early;
  end

  orxeq_capture dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_n_early   (rst_n_early),
    .scan_en       (1'b0),
    .s_tdata       (s_tdata),
    .s_tvalid      (s_tvalid),
    .s_tready      (s_tready),
    .start         (start),
    .start_pair    (start_pair),
    .capturing     (capturing),
    .done          (done),
    .write_a       (write_a),
    .write_b       (write_b),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Banks, read port driven by the bench
  logic         read_enable = 1'b0;
  logic [7:0]   read_address = '0;
  logic [127:0] read_data_a;
  logic [127:0] read_data_b;

  orxeq_sram_capture u_bank_a (
    .clk          (clk),
    .enable       (write_a | read_enable),
    .write_enable (write_a),
    .address      (write_a ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (read_data_a)
  );

  orxeq_sram_capture u_bank_b (
    .clk          (clk),
    .enable       (write_b | read_enable),
    .write_enable (write_b),
    .address      (write_b ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (read_data_b)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // Source: sample k of a capture is {seed, k}; valid with probability valid_percent
  int accepted;
  int done_pulses;
  int ready_outside;
  int valid_percent = 100;
  logic [15:0] seed;
  logic source_on = 1'b0;

  always @(posedge clk) begin
    if (s_tvalid && s_tready) begin
      accepted <= accepted + 1;
    end
    if (done) begin
      done_pulses <= done_pulses + 1;
    end
    if (s_tready && !capturing) begin
      ready_outside <= ready_outside + 1;
    end
  end

  // The source holds its word until the edge that takes it
  logic s_tready_seen;
  always @(posedge clk) begin
    s_tready_seen <= s_tready;
  end

  always @(posedge clk) begin
    #0.1;
    if (!source_on) begin
      s_tvalid = 0;
    end else if (!s_tvalid || s_tready_seen) begin
      s_tvalid = ($urandom % 100) < valid_percent;
      s_tdata = {seed, 16'(accepted)};
    end
  end

  task automatic capture(input logic pair, input int percent, input logic [15:0] capture_seed);
    int cycles;
    seed = capture_seed;
    valid_percent = percent;
    accepted = 0;
    start_pair = pair;
    start = 1;
    step();
    start = 0;
    source_on = 1;
    cycles = 0;
    while (done_pulses == 0 && cycles < 20000) begin
      step();
      cycles++;
    end
    check(accepted == 1024, "exactly 1024 samples");
    step(5);
    check(accepted == 1024, "nothing accepted after the capture");
    check(!s_tready && !capturing, "idle after the capture");
    source_on = 0;
    step();
    $display("capture pair %0d valid %0d%%: %0d cycles", pair, percent, cycles);
  endtask

  task automatic check_bank(input logic pair, input logic [15:0] capture_seed, input int samples);
    logic [127:0] word;
    for (int address = 0; address < samples / 4; address++) begin
      read_enable = 1;
      read_address = 8'(address);
      step();
      read_enable = 0;
      word = pair ? read_data_b : read_data_a;
      for (int slot = 0; slot < 4; slot++) begin
        if (word[32*slot +: 32] !== {capture_seed, 16'(4 * address + slot)}) begin
          errors++;
          $display("FAIL pair %0d word %0d slot %0d: %08h", pair, address, slot, word[32*slot +: 32]);
        end
      end
    end
  endtask

  initial begin
    accepted = 0;
    done_pulses = 0;
    ready_outside = 0;
    s_tready_seen = 0;
    step(3);
    check(!s_tready, "tready low in reset");
    start = 1;
    step();
    start = 0;
    check(!capturing, "start ignored in reset");
    rst_n_early = 1;
    step(3);
    check(!s_tready && !capturing, "idle after reset");

    // Full rate into pair A, then bursts into pair B
    capture(1'b0, 100, 16'hA000);
    check(done_pulses == 1, "one done pulse");
    done_pulses = 0;
    capture(1'b1, 60, 16'hB000);
    done_pulses = 0;
    check_bank(1'b0, 16'hA000, 1024);
    check_bank(1'b1, 16'hB000, 1024);

    // Reuse of pair A with a sparse source
    capture(1'b0, 20, 16'hC000);
    done_pulses = 0;
    check_bank(1'b0, 16'hC000, 1024);
    check_bank(1'b1, 16'hB000, 1024);

    // A start during a capture is ignored
    seed = 16'hD000;
    accepted = 0;
    valid_percent = 100;
    start_pair = 1;
    start = 1;
    step();
    start_pair = 0;
    step();
    start = 0;
    source_on = 1;
    step(400);
    check(capturing, "still capturing");

    // Core reset in the middle of a capture
    rst_n_early = 0;
    step();
    check(!s_tready, "tready drops with reset");
    step();
    check(!capturing && !write_a && !write_b, "capture ended by reset");
    step(2);
    check(accepted > 300 && accepted < 410, "samples before reset");
    source_on = 0;
    rst_n_early = 1;
    step(4);
    check(done_pulses == 0, "no done from the cut capture");
    check(!s_tready, "idle after reset");

    // First cycle after reset: a start is taken at once
    done_pulses = 0;
    capture(1'b1, 100, 16'hE000);
    check_bank(1'b1, 16'hE000, 1024);

    check(ready_outside == 0, "tready only while capturing");
    step(2);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
