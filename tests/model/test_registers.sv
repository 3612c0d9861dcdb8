// ============================================================================
// test_registers.sv
// Register reset values, strobes and forgetting factor clamp
// ============================================================================

module test_registers;
  import eq_model_pkg::*;

  reg_model registers;
  int       failures;

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    value = registers.read(address);
    if (value !== expected) begin
      $display("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, value, expected);
      failures++;
    end
  endtask

  task automatic expect_clamp(input logic [15:0] value, input logic [15:0] expected);
    if (lambda_clamp(value) !== expected) begin
      $display("clamp of 0x%04h gave 0x%04h, expected 0x%04h", value, lambda_clamp(value), expected);
      failures++;
    end
  endtask

  initial begin
    failures  = 0;
    registers = new();

    // Clamp
    expect_clamp(16'h0000, 16'hE000);
    expect_clamp(16'hDFFF, 16'hE000);
    expect_clamp(16'hE000, 16'hE000);
    expect_clamp(16'hE001, 16'hE001);
    expect_clamp(16'hFFFF, 16'hFFFF);

    // Reset values
    expect_read(12'h000, 32'hDA3E0100, "ID");
    expect_read(12'h004, 32'h00000000, "CTRL");
    expect_read(12'h008, 32'h00000000, "STATUS");
    expect_read(12'h00C, 32'h00000000, "IRQ_STATUS");
    for (int carrier = 0; carrier < 4; carrier++) begin
      expect_read(12'h010 + 12'(16 * carrier), 32'h0000F800, "LAMBDA reset");
      expect_read(12'h014 + 12'(16 * carrier), 32'h00000000, "TSC reset");
    end

    // Full writes
    registers.write(12'h004, 32'hFFFFFFFF, 4'b1111);
    expect_read(12'h004, 32'h00000001, "CTRL holds bit 0 only");
    registers.write(12'h010, 32'hFFFF1234, 4'b1111);
    expect_read(12'h010, 32'h0000E000, "LAMBDA_0 clamped");
    registers.write(12'h020, 32'h0000E7A5, 4'b1111);
    expect_read(12'h020, 32'h0000E7A5, "LAMBDA_1 legal");
    registers.write(12'h044, 32'hFFFFFFFF, 4'b1111);
    expect_read(12'h044, 32'h03FFFFFF, "TSC_3 holds 26 bits");
    expect_read(12'h014, 32'h00000000, "TSC_0 untouched");

    // Byte strobes
    registers.write(12'h034, 32'h12345678, 4'b0001);
    expect_read(12'h034, 32'h00000078, "TSC_2 byte 0");
    registers.write(12'h034, 32'hABCDEF00, 4'b0100);
    expect_read(12'h034, 32'h00CD0078, "TSC_2 byte 2");
    registers.write(12'h034, 32'hFFFFFFFF, 4'b1000);
    expect_read(12'h034, 32'h03CD0078, "TSC_2 byte 3");
    registers.write(12'h034, 32'hFFFFFFFF, 4'b0000);
    expect_read(12'h034, 32'h03CD0078, "TSC_2 no strobe");
    registers.write(12'h030, 32'h000000AA, 4'b0001);
    expect_read(12'h030, 32'h0000F8AA, "LAMBDA_2 low byte");
    registers.write(12'h030, 32'h00001000, 4'b0010);
    expect_read(12'h030, 32'h0000E000, "LAMBDA_2 high byte clamped");
    registers.write(12'h030, 32'h0000FF00, 4'b0010);
    expect_read(12'h030, 32'h0000FF00, "LAMBDA_2 high byte legal");
    registers.write(12'h004, 32'h00000000, 4'b1110);
    expect_read(12'h004, 32'h00000001, "CTRL without byte 0");

    // Read-only and unlisted addresses
    registers.write(12'h000, 32'h00000000, 4'b1111);
    expect_read(12'h000, 32'hDA3E0100, "ID read-only");
    registers.write(12'h018, 32'hFFFFFFFF, 4'b1111);
    expect_read(12'h018, 32'h00000000, "unlisted 0x018");
    registers.write(12'h050, 32'hFFFFFFFF, 4'b1111);
    expect_read(12'h050, 32'h00000000, "unlisted 0x050");
    expect_read(12'h110, 32'h00000000, "unlisted 0x110");
    expect_read(12'hFFC, 32'h00000000, "unlisted 0xFFC");
    expect_read(12'h010, 32'h0000E000, "LAMBDA_0 after unlisted writes");

    // Reset
    registers.reset();
    expect_read(12'h004, 32'h00000000, "CTRL after reset");
    expect_read(12'h030, 32'h0000F800, "LAMBDA_2 after reset");
    expect_read(12'h034, 32'h00000000, "TSC_2 after reset");

    $display("register checks failed: %0d", failures);
    if (failures != 0) begin
      $display("MODEL FAIL");
      $error("model test failed");
    end
    else
      $display("MODEL PASS");
    $finish;
  end
endmodule
