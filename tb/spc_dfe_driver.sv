module spc_dfe_driver (
  output logic        valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q
);

  initial begin
    valid = 0;
    sample_i = 0;
    sample_q = 0;
  end

  // called at the falling clock edge before the capturing edge
  function automatic void send(longint value_i, longint value_q);
    valid = 1;
    sample_i = 16'(value_i);
    sample_q = 16'(value_q);
  endfunction

  // idle cycles carry other data, which the design must ignore
  function automatic void idle();
    valid = 0;
    sample_i = 16'($urandom);
    sample_q = 16'($urandom);
  endfunction

endmodule
