// Two-error RS decoder over six lane cycles per block, one block at a time.
module rs_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cancel,            // lock loss: drop the block in work
  input  logic        start,
  input  logic [31:0] syndromes,         // S_j at 8j+7:8j
  input  logic [6:0]  last_address,
  input  logic        follows_marker,
  output logic        done,
  output logic [46:0] entry              // correction queue entry
);

  localparam logic [7:0] BLOCK_BYTES = 8'd200;

  typedef enum logic [2:0] {
    IDLE,
    PRODUCTS,
    FIRST_INVERSE,
    LOCATOR,
    SECOND_INVERSE,
    ROOTS,
    POSITIONS
  } solver_step_t;

  solver_step_t step;
  logic [7:0]   s0, s1, s2, s3;
  logic [6:0]   block_last;
  logic         block_follows;

  logic [7:0]   s0s2, s0s3, s1s2, s1s3, s1_squared, s2_squared;
  logic [7:0]   discriminant;          // D = S1^2 + S0 S2
  logic [7:0]   l1_numerator;          // S0 S3 + S1 S2
  logic [7:0]   l2_numerator;          // S1 S3 + S2^2
  logic         no_error;

  logic [7:0]   inverse_in, inverse_out, inverse;
  logic         single;                // D = 0
  logic [7:0]   locator_a, locator_b;  // L1 or X, and L2
  logic [7:0]   product_a, product_b;

  logic [7:0]   l1_inverse;
  logic [7:0]   l1_inverse_squared, quadratic_c, root, x1_dual, s0x2, y1_dual;
  logic         solvable;

  logic [7:0]   x1, x2, y1, y2;
  logic         failed;
  logic [7:0]   exponent1, exponent2;
  logic         bad1, bad2;
  logic         uncorrectable;

  // STEP SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      step <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      unique case (step)
        IDLE: begin
          if (start) begin
            step <= PRODUCTS;
          end
        end
        PRODUCTS:       step <= FIRST_INVERSE;
        FIRST_INVERSE:  step <= LOCATOR;
        LOCATOR:        step <= SECOND_INVERSE;
        SECOND_INVERSE: step <= ROOTS;
        ROOTS:          step <= POSITIONS;
        POSITIONS: begin
          step <= IDLE;
          done <= 1'b1;
        end
        default:        step <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // The check starts once a reset has been applied, since the state before it is arbitrary.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed && !cancel) begin
      assert (!start || step == IDLE);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (step == IDLE && start) begin
      s0            <= syndromes[7:0];
      s1            <= syndromes[15:8];
      s2            <= syndromes[23:16];
      s3            <= syndromes[31:24];
      block_last    <= last_address;
      block_follows <= follows_marker;
    end
  end

  // SYNDROME PRODUCTS
  gf_multiply u_s0s2 (.a(s0), .b(s2), .product(s0s2));
  gf_multiply u_s0s3 (.a(s0), .b(s3), .product(s0s3));
  gf_multiply u_s1s2 (.a(s1), .b(s2), .product(s1s2));
  gf_multiply u_s1s3 (.a(s1), .b(s3), .product(s1s3));
  gf_multiply u_s1s1 (.a(s1), .b(s1), .product(s1_squared));
  gf_multiply u_s2s2 (.a(s2), .b(s2), .product(s2_squared));

  always_ff @(posedge clk) begin
    if (step == PRODUCTS) begin
      discriminant <= s1_squared ^ s0s2;
      l1_numerator <= s0s3 ^ s1s2;
      l2_numerator <= s1s3 ^ s2_squared;
      no_error     <= {s3, s2, s1, s0} == 32'd0;
    end
  end

  // SHARED INVERSE: 1/D or 1/S0, then 1/L1
  assign inverse_in = (step == SECOND_INVERSE) ? locator_a
                    : (discriminant == 8'h00)  ? s0
                    : discriminant;

  gf_inverse u_inverse (.value(inverse_in), .inverse(inverse_out));

  always_ff @(posedge clk) begin
    if (step == FIRST_INVERSE) begin
      inverse <= inverse_out;
      single  <= discriminant == 8'h00;
    end
  end

  // LOCATOR: L1 = P/D and L2 = Q/D, or X = S1/S0 for one error
  gf_multiply u_locator_a (.a(single ? s1 : l1_numerator), .b(inverse), .product(product_a));
  gf_multiply u_locator_b (.a(l2_numerator), .b(inverse), .product(product_b));

  always_ff @(posedge clk) begin
    if (step == LOCATOR) begin
      locator_a <= product_a;
      locator_b <= product_b;
    end
  end

  always_ff @(posedge clk) begin
    if (step == SECOND_INVERSE) begin
      l1_inverse <= inverse_out;
    end
  end

  // ROOTS AND MAGNITUDES: X1 = L1 z, X2 = X1 + L1, Y1 = (S1 + S0 X2) / L1
  gf_multiply u_inverse_squared (.a(l1_inverse), .b(l1_inverse), .product(l1_inverse_squared));
  gf_multiply u_quadratic_c (.a(locator_b), .b(l1_inverse_squared), .product(quadratic_c));

  gf_quadratic u_quadratic (
    .c        (quadratic_c),
    .root     (root),
    .solvable (solvable)
  );

  gf_multiply u_x1 (.a(locator_a), .b(root), .product(x1_dual));
  gf_multiply u_s0x2 (.a(s0), .b(x1_dual ^ locator_a), .product(s0x2));
  gf_multiply u_y1 (.a(s1 ^ s0x2), .b(l1_inverse), .product(y1_dual));

  always_ff @(posedge clk) begin
    if (step == ROOTS) begin
      if (single) begin
        x1     <= locator_a;
        x2     <= 8'h00;
        y1     <= s0;
        y2     <= 8'h00;
        failed <= (s0 == 8'h00) | (s1 == 8'h00) | (l1_numerator != 8'h00);
      end else begin
        x1     <= x1_dual;
        x2     <= x1_dual ^ locator_a;
        y1     <= y1_dual;
        y2     <= y1_dual ^ s0;
        failed <= (locator_a == 8'h00) | ~solvable | (y1_dual == 8'h00) | (y1_dual == s0);
      end
    end
  end

  // POSITIONS: X = alpha^i is byte B[199 - i], word i/8 from the block end
  gf_log u_log1 (.value(x1), .exponent(exponent1));
  gf_log u_log2 (.value(x2), .exponent(exponent2));

  // A zero locator is no power of alpha, so it counts as a failure too.
  assign bad1 = (x1 == 8'h00) | (exponent1 >= BLOCK_BYTES);
  assign bad2 = ~single & ((x2 == 8'h00) | (exponent2 >= BLOCK_BYTES));

  assign uncorrectable = ~no_error & (failed | bad1 | bad2);

  // QUEUE ENTRY
  always_ff @(posedge clk) begin
    if (step == POSITIONS) begin
      entry[46]    <= block_follows;
      entry[45]    <= uncorrectable;
      entry[44]    <= ~no_error & ~uncorrectable & ~single;
      entry[43:37] <= block_last - {2'b00, exponent2[7:3]};
      entry[36:34] <= {~exponent2[2], ~exponent2[1], exponent2[0]};
      entry[33:26] <= y2;
      entry[25]    <= ~no_error & ~uncorrectable;
      entry[24:18] <= block_last - {2'b00, exponent1[7:3]};
      entry[17:15] <= {~exponent1[2], ~exponent1[1], exponent1[0]};
      entry[14:7]  <= y1;
      entry[6:0]   <= block_last;
    end
  end

endmodule
