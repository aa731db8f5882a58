// Scan-mode multiplexer as a single kit cell
module salu_scan_mux (
  input  logic scan_mode,
  input  logic scan_value,
  input  logic functional_value,
  output logic value
);

  logic functional_mode;

  assign functional_mode = ~scan_mode;

  // A kit cell rather than inferred logic, so that synthesis cannot merge the
  // multiplexer into its loads. Its output stays one net, on which the case
  // analysis of scan_mode leaves only the functional input.
  AO22x1_ASAP7_75t_L u_mux (
    .Y  (value),
    .A1 (scan_mode),
    .A2 (scan_value),
    .B1 (functional_mode),
    .B2 (functional_value)
  );

endmodule
