package spc_bench_pkg;

  import spc_pkg::*;
  import spc_model_pkg::*;

  localparam real TWO_PI = 6.28318530717958647692;

  // outputs that one sample may show where the model follows several
  // candidates of its chain
  localparam int MAX_CHOICES = 8;

  // the latest ancestors of a choice's candidate that the output monitor
  // checks, which covers every ancestor that parted while the output was
  // on its way
  localparam int LINEAGE = 4;

  // One expected cancelled sample at a top output pin. Where choices is
  // above 0 the output must be one of the choices, and each choice names
  // the candidate that allows it.
  typedef struct {
    int index;
    int in_cycle;
    longint in_re;
    longint in_im;
    longint re;
    longint im;
    bit optional;
    int tag;
    longint old_re;
    longint old_im;
    longint new_re;
    longint new_im;
    bit measure;
    real spur_power;
    int number;
    int choices;
    longint choice_re[MAX_CHOICES];
    longint choice_im[MAX_CHOICES];
    int choice_serial[MAX_CHOICES];
    int choice_ancestor[MAX_CHOICES * LINEAGE];
    int choice_parting[MAX_CHOICES * LINEAGE];
  } expected_t;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // A random tone plan is kept only if the P that its update sets give in the
  // steady state stays below the ceiling (1.0) at forget_m 4. Plans beyond it
  // drive P into the ceiling and the denominator guard, as only the guards test
  // intends, and lose depth.
  localparam int PLAN_FORGET_M = 4;
  localparam real PLAN_P_LIMIT = 1.0;

  // largest diagonal of the inverse of the weighted correlation of the update sets
  function automatic real plan_peak(bit [31:0] plan[$]);
    int size;
    real lambda;
    real x_re[TONES];
    real x_im[TONES];
    real matrix[2*TONES][2*TONES];
    real inverse[2*TONES][2*TONES];
    real peak;

    size = plan.size();
    lambda = 1.0 - 1.0 / real'(1 << PLAN_FORGET_M);
    for (int row = 0; row < 2 * size; row++) begin
      for (int column = 0; column < 2 * size; column++) begin
        matrix[row][column] = 0.0;
        inverse[row][column] = (row == column) ? 1.0 : 0.0;
      end
    end

    // correlation over the update samples, as the real form [re -im; im re]
    for (int update = 0; update < (16 << PLAN_FORGET_M); update++) begin
      longint index;
      index = 15 + (31 * update) / 2;
      for (int tone = 0; tone < size; tone++) begin
        real angle;
        angle = TWO_PI * real'((longint'(plan[tone]) * index) & 64'hFFFF_FFFF) / 4294967296.0;
        x_re[tone] = $cos(angle);
        x_im[tone] = $sin(angle);
      end
      for (int row = 0; row < size; row++) begin
        for (int column = 0; column < size; column++) begin
          real product_re;
          real product_im;
          product_re = x_re[row] * x_re[column] + x_im[row] * x_im[column];
          product_im = x_im[row] * x_re[column] - x_re[row] * x_im[column];
          matrix[row][column] = lambda * matrix[row][column] + product_re;
          matrix[row + size][column + size] = lambda * matrix[row + size][column + size] + product_re;
          matrix[row + size][column] = lambda * matrix[row + size][column] + product_im;
          matrix[row][column + size] = lambda * matrix[row][column + size] - product_im;
        end
      end
    end

    // gauss-jordan, without pivoting since the matrix is positive semidefinite
    for (int pivot = 0; pivot < 2 * size; pivot++) begin
      real scale;
      scale = matrix[pivot][pivot];
      if (scale < 1.0e-9) begin
        return 1.0e9;
      end
      for (int column = 0; column < 2 * size; column++) begin
        matrix[pivot][column] = matrix[pivot][column] / scale;
        inverse[pivot][column] = inverse[pivot][column] / scale;
      end
      for (int row = 0; row < 2 * size; row++) begin
        real factor;
        factor = matrix[row][pivot];
        if (row != pivot && factor != 0.0) begin
          for (int column = 0; column < 2 * size; column++) begin
            matrix[row][column] = matrix[row][column] - factor * matrix[pivot][column];
            inverse[row][column] = inverse[row][column] - factor * inverse[pivot][column];
          end
        end
      end
    end

    peak = 0.0;
    for (int tone = 0; tone < size; tone++) begin
      if (inverse[tone][tone] > peak) begin
        peak = inverse[tone][tone];
      end
    end
    return peak;
  endfunction

  // spurs on the context's tone frequencies, plus small noise
  class spc_spur_source;

    real amplitude_re[CHAINS][CONTEXTS][TONES];
    real amplitude_im[CHAINS][CONTEXTS][TONES];
    int noise;
    real last_power;

    function new();
      noise = 2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
          for (int tone = 0; tone < TONES; tone++) begin
            amplitude_re[chain][context_id][tone] = 0.0;
            amplitude_im[chain][context_id][tone] = 0.0;
          end
        end
      end
    endfunction

    function void randomize_amplitudes(int chain, int context_id, real largest);
      for (int tone = 0; tone < TONES; tone++) begin
        real magnitude;
        real angle;
        magnitude = largest * (0.25 + 0.75 * ($urandom % 1000) / 1000.0);
        angle = TWO_PI * ($urandom % 1000) / 1000.0;
        amplitude_re[chain][context_id][tone] = magnitude * $cos(angle);
        amplitude_im[chain][context_id][tone] = magnitude * $sin(angle);
      end
    endfunction

    function cplx_t next(spc_basis_model basis, int chain, bit active, int context_id, int index);
      real sum_re;
      real sum_im;
      cplx_t value;
      sum_re = 0.0;
      sum_im = 0.0;
      if (active) begin
        for (int tone = 0; tone < TONES; tone++) begin
          real angle;
          real a_re;
          real a_im;
          angle = TWO_PI * real'(basis.phase(context_id, chain, tone, index)) / 4294967296.0;
          a_re = amplitude_re[chain][context_id][tone];
          a_im = amplitude_im[chain][context_id][tone];
          sum_re += a_re * $cos(angle) - a_im * $sin(angle);
          sum_im += a_re * $sin(angle) + a_im * $cos(angle);
        end
      end
      last_power = sum_re * sum_re + sum_im * sum_im;
      value.re = longint'($rtoi($floor(sum_re + 0.5))) + longint'(int'($urandom % (2 * noise + 1)) - noise);
      value.im = longint'($rtoi($floor(sum_im + 0.5))) + longint'(int'($urandom % (2 * noise + 1)) - noise);
      value.re = sat(value.re, 16);
      value.im = sat(value.im, 16);
      return value;
    endfunction

  endclass

endpackage
