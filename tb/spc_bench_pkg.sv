package spc_bench_pkg;

  import spc_pkg::*;
  import spc_model_pkg::*;

  localparam real TWO_PI = 6.28318530717958647692;

  // one expected cancelled sample at a top output pin
  typedef struct {
    int index;
    int in_cycle;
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
  } expected_t;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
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
