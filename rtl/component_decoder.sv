module component_decoder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            advance,
  input  logic            in_decode,
  input  logic [16:0]     in_syndrome,
  input  logic [3:0]      in_frozen,
  input  logic            in_skip,
  output logic            out_attempt,
  output logic            out_accept,
  output logic [1:0]      out_flip_valid,
  output logic [1:0][7:0] out_flip_bit,
  output logic [1:0][5:0] out_flip_residue,
  output logic [1:0][7:0] flip_bit_ahead
);

  function automatic logic [7:0] field_reduce(input logic [14:0] wide);
    logic [14:0] value;
    value = wide;
    for (int i = 14; i >= 8; i--) begin
      value = value ^ ({15{value[i]}} & (15'h011D << (i - 8)));
    end
    return value[7:0];
  endfunction

  function automatic logic [7:0] field_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ ({15{right[i]}} & (15'(left) << i));
    end
    return field_reduce(product);
  endfunction

  logic [7:0] in_s1;
  logic [7:0] in_s3;
  logic       in_parity;

  assign in_s1 = in_syndrome[7:0];
  assign in_s3 = in_syndrome[15:8];
  assign in_parity = in_syndrome[16];

  // stage valids
  logic d1_valid;
  logic d2_valid;
  logic d3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
    end else if (advance) begin
      d1_valid <= in_decode;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
    end
  end

  // stage D1: inverse cube
  logic       d1_clk;
  logic [7:0] d1_s1;
  logic [7:0] d1_s3;
  logic       d1_parity;
  logic       d1_s1_zero;
  logic       d1_s3_zero;
  logic [7:0] d1_inverse_cube;
  logic [3:0] d1_frozen;
  logic       d1_skip;
  logic [7:0] inverse_cube;

  clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (advance & in_decode),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  field_inverse_cube u_inverse_cube (
    .value        (in_s1),
    .inverse_cube (inverse_cube)
  );

  always_ff @(posedge d1_clk) begin
    d1_s1 <= in_s1;
    d1_s3 <= in_s3;
    d1_parity <= in_parity;
    d1_s1_zero <= in_s1 == 8'h00;
    d1_s3_zero <= in_s3 == 8'h00;
    d1_inverse_cube <= inverse_cube;
    d1_frozen <= in_frozen;
    d1_skip <= in_skip;
  end

  // stage D2: c, trace and root
  logic       d2_clk;
  logic [7:0] d2_s1;
  logic [7:0] d2_root;
  logic       d2_success;
  logic       d2_flip_first;
  logic       d2_flip_second;
  logic [3:0] d2_frozen;
  logic       d2_skip;
  logic [7:0] constant_term;
  logic       trace;
  logic [7:0] root;
  logic       one_error;
  logic       success;

  clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (advance & d1_valid),
    .test_enable (scan_en),
    .gated_clk   (d2_clk)
  );

  assign constant_term = field_multiply(d1_s3, d1_inverse_cube) ^ 8'h01;

  quadratic_root u_root (
    .constant_term (constant_term),
    .trace         (trace),
    .root          (root)
  );

  // S3 = S1^3 makes c exactly 0, and its root 0
  assign one_error = constant_term == 8'h00;
  assign success = d1_s1_zero ? d1_s3_zero : (one_error | (!d1_parity & !trace));

  // slots in use
  always_ff @(posedge d2_clk) begin
    d2_s1 <= d1_s1;
    d2_root <= root;
    d2_success <= success;
    d2_flip_first <= success & (!d1_s1_zero | d1_parity);
    d2_flip_second <= success & !d1_s1_zero & !d1_parity;
    d2_frozen <= d1_frozen;
    d2_skip <= d1_skip;
  end

  // stage D3: error locators
  logic       d3_clk;
  logic [7:0] d3_locator_first;
  logic [7:0] d3_locator_second;
  logic       d3_success;
  logic       d3_flip_first;
  logic       d3_flip_second;
  logic [3:0] d3_frozen;
  logic [7:0] locator_second;

  clock_gate u_d3_gate (
    .clk         (clk),
    .enable      (advance & d2_valid),
    .test_enable (scan_en),
    .gated_clk   (d3_clk)
  );

  // The first locator is S1 (z + 1), so that with one error (z = 0) it is
  // S1 itself and the second is 0.
  assign locator_second = field_multiply(d2_s1, d2_root);

  always_ff @(posedge d3_clk) begin
    d3_locator_first <= locator_second ^ d2_s1;
    d3_locator_second <= locator_second;
    d3_success <= d2_success && !d2_skip;
    d3_flip_first <= d2_flip_first;
    d3_flip_second <= d2_flip_second;
    d3_frozen <= d2_frozen;
  end

  // stage D4: bits, frozen test, outputs
  logic       d4_clk;
  logic [7:0] bit_first;
  logic [7:0] bit_second;
  logic       frozen_first;
  logic       frozen_second;
  logic       accept;

  // A locator of 0 reads as bit 127. That is the second flip of a single
  // error with P = 0, or the only flip when S1 = 0, so no select follows.
  locator_bit u_bit_first (
    .locator   (d3_locator_first),
    .bit_index (bit_first)
  );

  locator_bit u_bit_second (
    .locator   (d3_locator_second),
    .bit_index (bit_second)
  );

  assign frozen_first = d3_flip_first & bit_first[7] & d3_frozen[bit_first[6:5]];
  assign frozen_second = d3_flip_second & bit_second[7] & d3_frozen[bit_second[6:5]];
  assign accept = d3_valid & d3_success & !frozen_first & !frozen_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_attempt <= 1'b0;
      out_accept <= 1'b0;
      out_flip_valid <= 2'b00;
    end else if (advance) begin
      out_attempt <= d3_valid;
      out_accept <= accept;
      out_flip_valid[0] <= accept & d3_flip_first;
      out_flip_valid[1] <= accept & d3_flip_second;
    end
  end

  clock_gate u_d4_gate (
    .clk         (clk),
    .enable      (advance & d3_valid),
    .test_enable (scan_en),
    .gated_clk   (d4_clk)
  );

  // The bits ahead of their register let the router compare the flips'
  // words a stage early. The residue mod 6 of an own bit's column group,
  // one-hot, picks its ring SRAM. Both keep the router's path to the ring
  // watch short.
  assign flip_bit_ahead[0] = bit_first;
  assign flip_bit_ahead[1] = bit_second;

  always_ff @(posedge d4_clk) begin
    out_flip_bit[0] <= bit_first;
    out_flip_bit[1] <= bit_second;
    out_flip_residue[0] <= 6'b000001 << (bit_first[6:2] % 5'd6);
    out_flip_residue[1] <= 6'b000001 << (bit_second[6:2] % 5'd6);
  end

endmodule
