// ============================================================================
// tb_sample_writer.sv
// Derotation, burst slots and read priority
// ============================================================================

`timescale 1ns/1ps

module tb_sample_writer;

  logic             clk = 1'b0;
  logic             rst_pin = 1'b0;
  logic             rst_n;
  logic             rst_early_n;
  logic             smp_valid = 1'b0;
  logic             smp_ready;
  logic [63:0]      smp_data = '0;
  logic [1:0]       smp_carrier = '0;
  logic [7:0]       smp_symbol = '0;
  logic             burst_complete;
  logic [1:0]       burst_carrier;
  logic             burst_slot;
  logic             release_valid = 1'b0;
  logic [1:0]       release_carrier = '0;
  logic             release_slot = 1'b0;
  logic             seq_read_valid = 1'b0;
  logic [1:0]       seq_read_carrier = '0;
  logic [8:0]       seq_read_address = '0;
  logic             corr_read_valid = 1'b0;
  logic [1:0]       corr_read_carrier = '0;
  logic [8:0]       corr_read_address = '0;
  logic             corr_read_grant;
  logic [3:0][63:0] sample_data;
  logic [3:0]       smem_enable;
  logic [3:0]       smem_write;
  logic [3:0][8:0]  smem_address;
  logic [63:0]      smem_wdata;
  logic [3:0][63:0] smem_rdata;

  always #5 clk = ~clk;

  reset_sync u_reset (
    .clk           (clk),
    .reset_in_n    (rst_pin),
    .test_mode     (1'b0),
    .reset_n       (rst_n),
    .reset_early_n (rst_early_n)
  );

  sample_writer dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_early_n       (rst_early_n),
    .smp_valid         (smp_valid),
    .smp_ready         (smp_ready),
    .smp_data          (smp_data),
    .smp_carrier       (smp_carrier),
    .smp_symbol        (smp_symbol),
    .burst_complete    (burst_complete),
    .burst_carrier     (burst_carrier),
    .burst_slot        (burst_slot),
    .release_valid     (release_valid),
    .release_carrier   (release_carrier),
    .release_slot      (release_slot),
    .seq_read_valid    (seq_read_valid),
    .seq_read_carrier  (seq_read_carrier),
    .seq_read_address  (seq_read_address),
    .corr_read_valid   (corr_read_valid),
    .corr_read_carrier (corr_read_carrier),
    .corr_read_address (corr_read_address),
    .corr_read_grant   (corr_read_grant),
    .sample_data       (sample_data),
    .smem_enable       (smem_enable),
    .smem_write        (smem_write),
    .smem_address      (smem_address),
    .smem_wdata        (smem_wdata),
    .smem_rdata        (smem_rdata)
  );

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_memory
    sram_512x64 u_smem (
      .clk     (clk),
      .enable  (smem_enable[carrier]),
      .write   (smem_write[carrier]),
      .address (smem_address[carrier]),
      .wdata   (smem_wdata),
      .rdata   (smem_rdata[carrier])
    );
  end

  int errors = 0;
  int checks = 0;

  // --------------------------------------------------------------------------
  // Reference derotation, written out from the table
  // --------------------------------------------------------------------------

  function automatic logic [15:0] negated(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : 16'(-int'($signed(value)));
  endfunction

  function automatic logic [63:0] rotated(input logic [63:0] word, input int symbol);
    logic [63:0] result;
    for (int antenna = 0; antenna < 2; antenna++) begin
      logic [15:0] in_i;
      logic [15:0] in_q;
      in_i = word[32 * antenna +: 16];
      in_q = word[32 * antenna + 16 +: 16];
      case (symbol % 4)
        0:       result[32 * antenna +: 32] = {in_q, in_i};
        1:       result[32 * antenna +: 32] = {negated(in_i), in_q};
        2:       result[32 * antenna +: 32] = {negated(in_q), negated(in_i)};
        default: result[32 * antenna +: 32] = {in_i, negated(in_q)};
      endcase
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Shadow memories and read checks
  // --------------------------------------------------------------------------

  logic [63:0] shadow [4][512];
  logic        shadow_valid [4][512];
  logic [1:0]  read_known [4];
  logic [63:0] sent [4][3][148];
  int          next_burst [4];
  int          slot_of [4][3];
  logic [63:0] read_expect [4][2];
  logic [1:0]  read_pending [4];
  int          busy_writes = 0;
  logic [7:0]  slot_held;

  always @(posedge clk) begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      // Capture register holds the word read two edges earlier
      if (read_pending[carrier][1] && read_known[carrier][1]) begin
        checks++;
        if (sample_data[carrier] !== read_expect[carrier][1]) begin
          $display("ERROR read carrier %0d got %h expected %h", carrier, sample_data[carrier], read_expect[carrier][1]);
          errors++;
        end
      end
      read_pending[carrier][1] <= read_pending[carrier][0];
      read_expect[carrier][1]  <= read_expect[carrier][0];
      read_pending[carrier][0] <= 1'b0;
      read_known[carrier][1]   <= read_known[carrier][0];

      if (smem_enable[carrier] && !smem_write[carrier]) begin
        read_pending[carrier][0] <= 1'b1;
        read_expect[carrier][0]  <= shadow[carrier][smem_address[carrier]];
        read_known[carrier][0]   <= shadow_valid[carrier][smem_address[carrier]];
      end
      if (smem_enable[carrier] && smem_write[carrier]) begin
        shadow[carrier][smem_address[carrier]] = smem_wdata;
        shadow_valid[carrier][smem_address[carrier]] = 1'b1;
        if (slot_held[{2'(carrier), smem_address[carrier][8]}]) begin
          $display("ERROR write to held slot, carrier %0d address %h", carrier, smem_address[carrier]);
          errors++;
        end
      end
    end

    // Reads win
    if (seq_read_valid) begin
      checks++;
      if (!smem_enable[seq_read_carrier] || smem_write[seq_read_carrier] || smem_address[seq_read_carrier] != seq_read_address) begin
        $display("ERROR sequencer read not on the pins");
        errors++;
      end
    end
    if (corr_read_valid) begin
      checks++;
      if (corr_read_grant != !(seq_read_valid && seq_read_carrier == corr_read_carrier)) begin
        $display("ERROR correlator grant");
        errors++;
      end
      if (corr_read_grant && (!smem_enable[corr_read_carrier] || smem_write[corr_read_carrier] || smem_address[corr_read_carrier] != corr_read_address)) begin
        $display("ERROR correlator read not on the pins");
        errors++;
      end
    end
  end

  // Random readers
  int read_rate = 4;

  always @(negedge clk) begin
    seq_read_valid    <= ($urandom_range(0, 9) < read_rate);
    seq_read_carrier  <= 2'($urandom);
    seq_read_address  <= 9'($urandom);
    if (!corr_read_valid || corr_read_grant) begin
      corr_read_valid   <= ($urandom_range(0, 9) < read_rate);
      corr_read_carrier <= 2'($urandom);
      corr_read_address <= 9'($urandom);
    end
  end

  // Completions
  int completions [$];

  always @(posedge clk) begin
    if (burst_complete) begin
      completions.push_back(4 * int'(burst_carrier) + int'(burst_slot));
    end
  end

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------

  logic [2:0] carrier_burst [4];
  int         position [4];

  task automatic send_interleaved(input int bursts);
    int remaining;
    for (int carrier = 0; carrier < 4; carrier++) begin
      position[carrier] = 0;
    end
    remaining = 4 * 148 * bursts;
    while (remaining > 0) begin
      int carrier;
      carrier = $urandom_range(0, 3);
      if (position[carrier] >= 148 * bursts) begin
        continue;
      end
      @(negedge clk);
      if ($urandom_range(0, 3) == 0) begin
        smp_valid = 1'b0;
        @(negedge clk);
      end
      smp_valid   = 1'b1;
      smp_carrier = 2'(carrier);
      smp_symbol  = 8'(position[carrier] % 148);
      smp_data    = sent[carrier][next_burst[carrier] + position[carrier] / 148][position[carrier] % 148];
      #1;
      while (!smp_ready) begin
        @(negedge clk);
        #1;
      end
      @(posedge clk);
      position[carrier]++;
      remaining--;
    end
    @(negedge clk);
    smp_valid = 1'b0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      next_burst[carrier] += bursts;
    end
  endtask

  task automatic check_burst(input int carrier, input int burst, input int slot);
    for (int symbol = 0; symbol < 148; symbol++) begin
      checks++;
      if (shadow[carrier][{slot[0], 8'(symbol)}] !== rotated(sent[carrier][burst][symbol], symbol)) begin
        $display("ERROR carrier %0d burst %0d symbol %0d stored %h expected %h", carrier, burst, symbol,
                 shadow[carrier][{slot[0], 8'(symbol)}], rotated(sent[carrier][burst][symbol], symbol));
        errors++;
      end
    end
  endtask

  initial begin
    int expected_slot;

    slot_held = 8'd0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      for (int address = 0; address < 512; address++) begin
        shadow_valid[carrier][address] = 1'b0;
      end
      read_known[carrier] = 2'b00;
      next_burst[carrier] = 0;
      read_pending[carrier] = 2'b00;
      for (int burst = 0; burst < 3; burst++) begin
        for (int symbol = 0; symbol < 148; symbol++) begin
          sent[carrier][burst][symbol] = {$urandom, $urandom};
          if (symbol % 7 == 0) begin
            sent[carrier][burst][symbol][15:0] = 16'h8000;
          end
          if (symbol % 11 == 0) begin
            sent[carrier][burst][symbol][63:48] = 16'h8000;
          end
        end
      end
    end

    // Ready stays low in reset and rises in the first cycle after it ends
    repeat (8) @(posedge clk);
    checks++;
    if (smp_ready !== 1'b0) begin
      $display("ERROR ready in reset");
      errors++;
    end
    @(negedge clk);
    rst_pin = 1'b1;
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(posedge clk);
      #1;
      checks++;
      if (smp_ready !== 1'b0 || rst_n !== 1'b0) begin
        $display("ERROR ready or reset released %0d cycles after the pin", edge_count);
        errors++;
      end
    end
    @(posedge clk);
    #1;
    checks++;
    if (smp_ready !== 1'b1 || rst_n !== 1'b1) begin
      $display("ERROR ready in the first cycle after reset");
      errors++;
    end

    // Two bursts per carrier fill both slots
    send_interleaved(2);
    repeat (10) @(posedge clk);
    for (int carrier = 0; carrier < 4; carrier++) begin
      check_burst(carrier, 0, 0);
      check_burst(carrier, 1, 1);
    end
    checks++;
    if (completions.size() != 8) begin
      $display("ERROR %0d completions", completions.size());
      errors++;
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      int seen;
      seen = 0;
      foreach (completions[index]) begin
        if (completions[index] / 4 == carrier) begin
          checks++;
          if (completions[index] % 2 != seen) begin
            $display("ERROR carrier %0d completion slot order", carrier);
            errors++;
          end
          seen++;
        end
      end
    end

    // A third burst of carrier 2 waits for its slot, and holds the input
    slot_held = 8'b0001_0000;
    fork
      begin
        @(negedge clk);
        smp_valid   = 1'b1;
        smp_carrier = 2'd2;
        for (int symbol = 0; symbol < 148; symbol++) begin
          smp_symbol = 8'(symbol);
          smp_data   = sent[2][2][symbol];
          #1;
          while (!smp_ready) begin
            @(negedge clk);
            #1;
          end
          @(negedge clk);
        end
        smp_valid = 1'b0;
      end
      begin
        repeat (200) @(negedge clk);
        checks++;
        if (smp_ready !== 1'b0) begin
          $display("ERROR ready while the slot is busy");
          errors++;
        end
        slot_held       = 8'd0;
        release_valid   = 1'b1;
        release_carrier = 2'd2;
        release_slot    = 1'b0;
        @(negedge clk);
        release_valid = 1'b0;
      end
    join
    repeat (10) @(posedge clk);
    check_burst(2, 2, 0);

    // Core reset in mid-burst drops ready and the slot state
    read_rate = 0;
    @(negedge clk);
    rst_pin = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    checks++;
    if (smp_ready !== 1'b1) begin
      $display("ERROR ready low before reset takes effect");
      errors++;
    end
    @(posedge clk);
    #1;
    checks++;
    if (smp_ready !== 1'b0) begin
      $display("ERROR ready after reset takes effect");
      errors++;
    end
    repeat (6) @(negedge clk);
    rst_pin = 1'b1;
    repeat (3) @(posedge clk);
    completions.delete();
    for (int carrier = 0; carrier < 4; carrier++) begin
      next_burst[carrier] = 0;
    end
    send_interleaved(1);
    repeat (10) @(posedge clk);
    for (int carrier = 0; carrier < 4; carrier++) begin
      check_burst(carrier, 0, 0);
    end
    checks++;
    if (completions.size() != 4) begin
      $display("ERROR %0d completions after reset", completions.size());
      errors++;
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
