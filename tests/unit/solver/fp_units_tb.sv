// FP unit testbench
`timescale 1ns/1ps
module fp_units_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_sum;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_product;
  logic [47:0] convert_value;
  logic [31:0] convert_result;
  logic [31:0] compare_a;
  logic [31:0] compare_b;
  logic compare_ge;
  logic recip_start;
  logic [31:0] recip_divisor;
  logic recip_busy;
  logic [31:0] recip_result;

  dpd_fp_add u_add (.clk(clk), .a(add_a), .b(add_b), .sum(add_sum));
  dpd_fp_mul u_mul (.clk(clk), .a(mul_a), .b(mul_b), .product(mul_product));
  dpd_fp_convert u_convert (.clk(clk), .value(convert_value), .result(convert_result));
  dpd_fp_compare u_compare (.a(compare_a), .b(compare_b), .greater_equal(compare_ge));
  dpd_fp_recip u_recip (.clk(clk), .rst(rst), .start(recip_start), .divisor(recip_divisor), .busy(recip_busy), .result(recip_result));

  always #1 clk = !clk;

  localparam int VECTORS = 4000;
  logic [31:0] add_vectors [VECTORS*3];
  logic [31:0] mul_vectors [VECTORS*3];
  logic [31:0] recip_vectors [400*2];
  logic [31:0] compare_vectors [VECTORS*3];
  logic [63:0] convert_vectors [VECTORS*2];
  int errors = 0;

  initial begin
    $readmemh("tests/cases/unit/solver/fp_add.hex", add_vectors);
    $readmemh("tests/cases/unit/solver/fp_mul.hex", mul_vectors);
    $readmemh("tests/cases/unit/solver/fp_recip.hex", recip_vectors);
    $readmemh("tests/cases/unit/solver/fp_compare.hex", compare_vectors);
    $readmemh("tests/cases/unit/solver/fp_convert.hex", convert_vectors);
    recip_start = 1'b0;
    repeat (2) @(posedge clk);
    rst = 1'b0;

    // Check adder and multiplier, three stages each
    $display("checking adder and multiplier");
    for (int index = 0; index < VECTORS + 2; index++) begin
      if (index < VECTORS) begin
        add_a = add_vectors[3*index];
        add_b = add_vectors[3*index+1];
        mul_a = mul_vectors[3*index];
        mul_b = mul_vectors[3*index+1];
        convert_value = convert_vectors[2*index][47:0];
      end
      @(posedge clk);
      #0.1;
      if (index >= 1 && index <= VECTORS) begin
        if (add_sum !== add_vectors[3*(index-1)+2]) begin
          errors++;
          if (errors < 10) $display("add %h + %h = %h, expected %h", add_vectors[3*(index-1)], add_vectors[3*(index-1)+1], add_sum, add_vectors[3*(index-1)+2]);
        end
        if (mul_product !== mul_vectors[3*(index-1)+2]) begin
          errors++;
          if (errors < 10) $display("mul %h * %h = %h, expected %h", mul_vectors[3*(index-1)], mul_vectors[3*(index-1)+1], mul_product, mul_vectors[3*(index-1)+2]);
        end
        if (index >= 2 && convert_result !== convert_vectors[2*(index-2)+1][31:0]) begin
          errors++;
          if (errors < 10) $display("convert %h = %h, expected %h", convert_vectors[2*(index-2)], convert_result, convert_vectors[2*(index-2)+1]);
        end
      end
    end

    // Check the compare
    $display("checking compare");
    for (int index = 0; index < VECTORS; index++) begin
      compare_a = compare_vectors[3*index];
      compare_b = compare_vectors[3*index+1];
      #0.1;
      if (compare_ge !== compare_vectors[3*index+2][0]) begin
        errors++;
        if (errors < 10) $display("compare %h >= %h = %b", compare_a, compare_b, compare_ge);
      end
    end

    // Check the reciprocal
    $display("checking reciprocal");
    for (int index = 0; index < 400; index++) begin
      @(negedge clk);
      recip_divisor = recip_vectors[2*index];
      recip_start = 1'b1;
      @(negedge clk);
      recip_start = 1'b0;
      while (recip_busy) @(negedge clk);
      if (recip_result !== recip_vectors[2*index+1]) begin
        errors++;
        if (errors < 10) $display("recip %h = %h, expected %h", recip_divisor, recip_result, recip_vectors[2*index+1]);
      end
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d mismatches", errors);
      $fatal(1, "FP unit mismatches");
    end
    $finish;
  end

endmodule
