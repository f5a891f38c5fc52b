// Testbench reference arithmetic
package dpd_tb_pkg;

  localparam int TAPS = 3;
  localparam int BINS = 64;
  localparam int FIXED_MAX = (1 << 23) - 1;
  localparam int FIXED_MIN = -(1 << 23);

  // Count magnitude thresholds
  function automatic int magnitude_bin(logic [27:0] sample);
    longint power;
    longint sample_i;
    longint sample_q;
    int count;
    sample_i = longint'($signed(sample[13:0]));
    sample_q = longint'($signed(sample[27:14]));
    power = sample_i * sample_i + sample_q * sample_q;
    count = 0;
    while (count < BINS - 1 && power >= longint'(count + 1) * longint'(count + 1) * 64'sd16384) begin
      count++;
    end
    return count;
  endfunction

  // Convert FP32 to Q6.18
  function automatic longint fp32_to_fixed(logic [31:0] word);
    int exponent;
    longint mantissa;
    longint magnitude;
    int shift;
    exponent = int'(word[30:23]);
    if (exponent == 255 && word[22:0] != 0) begin
      return 0;
    end
    if (exponent == 255) begin
      magnitude = 64'd1 << 40;
    end else begin
      if (exponent == 0) begin
        mantissa = longint'(word[22:0]);
        exponent = 1;
      end else begin
        mantissa = longint'({1'b1, word[22:0]});
      end
      shift = exponent - 132;
      if (shift > 16) begin
        magnitude = 64'd1 << 40;
      end else if (shift >= 0) begin
        magnitude = mantissa << shift;
      end else if (shift < -30) begin
        magnitude = 0;
      end else begin
        magnitude = (mantissa + (64'd1 << (-shift - 1))) >> (-shift);
      end
    end
    if (word[31]) begin
      magnitude = -magnitude;
    end
    if (magnitude > FIXED_MAX) begin
      magnitude = FIXED_MAX;
    end
    if (magnitude < FIXED_MIN) begin
      magnitude = FIXED_MIN;
    end
    return magnitude;
  endfunction

  // Square and fourth power of the bin centre
  function automatic longint bin_square(int bin);
    longint odd;
    odd = 2 * bin + 1;
    return odd * odd * 4;
  endfunction

  function automatic longint bin_fourth(int bin);
    longint odd;
    odd = 2 * bin + 1;
    return (odd * odd * odd * odd + 2048) >>> 12;
  endfunction

  // Round one table part
  function automatic int table_part(longint linear, longint cubic, longint quintic, int bin, output bit clamped);
    longint sum;
    longint rounded;
    sum = linear * 65536 + cubic * bin_square(bin) + quintic * bin_fourth(bin);
    rounded = (sum + (64'sd1 <<< 21)) >>> 22;
    clamped = 0;
    if (rounded > 8191) begin
      rounded = 8191;
      clamped = 1;
    end
    if (rounded < -8192) begin
      rounded = -8192;
      clamped = 1;
    end
    return int'(rounded);
  endfunction

  // Evaluate one table entry
  function automatic logic [27:0] table_entry(logic [32*18-1:0] coefficients, int tap, int bin, output bit saturated);
    longint real_part [3];
    longint imag_part [3];
    int entry_i;
    int entry_q;
    bit clamped_i;
    bit clamped_q;
    logic [13:0] field_i;
    logic [13:0] field_q;
    for (int order = 0; order < 3; order++) begin
      real_part[order] = fp32_to_fixed(coefficients[32 * (2 * (3 * tap + order)) +: 32]);
      imag_part[order] = fp32_to_fixed(coefficients[32 * (2 * (3 * tap + order) + 1) +: 32]);
    end
    entry_i = table_part(real_part[0], real_part[1], real_part[2], bin, clamped_i);
    entry_q = table_part(imag_part[0], imag_part[1], imag_part[2], bin, clamped_q);
    saturated = clamped_i | clamped_q;
    field_i = entry_i[13:0];
    field_q = entry_q[13:0];
    return {field_q, field_i};
  endfunction

  // Round and clamp one output part
  function automatic logic [13:0] output_part(longint accumulator);
    longint rounded;
    rounded = (accumulator + 2048) >>> 12;
    if (rounded > 8191) begin
      rounded = 8191;
    end
    if (rounded < -8192) begin
      rounded = -8192;
    end
    return rounded[13:0];
  endfunction

  // Predistort one sample
  function automatic logic [27:0] predistort(logic [28*3-1:0] samples, logic [28*3-1:0] gains);
    longint accumulator_i;
    longint accumulator_q;
    longint sample_i;
    longint sample_q;
    longint gain_i;
    longint gain_q;
    accumulator_i = 0;
    accumulator_q = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      sample_i = longint'($signed(samples[28 * tap +: 14]));
      sample_q = longint'($signed(samples[28 * tap + 14 +: 14]));
      gain_i = longint'($signed(gains[28 * tap +: 14]));
      gain_q = longint'($signed(gains[28 * tap + 14 +: 14]));
      accumulator_i += sample_i * gain_i - sample_q * gain_q;
      accumulator_q += sample_i * gain_q + sample_q * gain_i;
    end
    return {output_part(accumulator_q), output_part(accumulator_i)};
  endfunction

  // Convert a real to FP32
  // Values are chosen with at most 24 significant bits, so truncation is exact.
  function automatic logic [31:0] real_to_fp32(real value);
    logic [63:0] bits;
    int exponent;
    if (value == 0.0) begin
      return 32'h0;
    end
    bits = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    return {bits[63], exponent[7:0], bits[51:29]};
  endfunction

endpackage
