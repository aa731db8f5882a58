// Bank arbitration for the collector. Each vector bank and each uniform SRAM
// goes first to the commit, then to the oldest entry that asks for it, and
// within that entry to the lowest source number. A request that loses stays
// up and asks again in the next cycle. Entry ages and each source's target
// SRAM come in as registers, so that only the priority logic is left here.
module salu_arbiter (
  input  logic [3:0][3:0]      older,
  input  logic [3:0][2:0]      need,
  input  logic [3:0][2:0][7:0] target,
  input  logic [3:0]           commit_vector,
  input  logic [3:0]           commit_uniform,
  output logic [3:0][3:0][2:0] grant_vector,
  output logic [3:0][3:0][2:0] grant_uniform,
  output logic [3:0][2:0]      granted,
  output logic                 conflict
);

  logic [3:0][3:0][2:0] want_vector;
  logic [3:0][3:0][2:0] want_uniform;

  // Pick the oldest entry, then the lowest source. older_than[entry][other]
  // is set when other was accepted before entry.
  function automatic logic [3:0][2:0] oldest_first(
    input logic [3:0][2:0] want,
    input logic [3:0][3:0] older_than,
    input logic            blocked
  );
    logic [3:0][2:0] grant;
    for (int entry = 0; entry < 4; entry++) begin
      for (int source = 0; source < 3; source++) begin
        grant[entry][source] = want[entry][source] & ~blocked;
        for (int other = 0; other < 4; other++) begin
          grant[entry][source] = grant[entry][source] & ~(older_than[entry][other] & |want[other]);
        end
        for (int lower = 0; lower < source; lower++) begin
          grant[entry][source] = grant[entry][source] & ~want[entry][lower];
        end
      end
    end
    return grant;
  endfunction

  // requests by resource, target bits 3:0 the vector banks and 7:4 the uniform SRAMs
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int entry = 0; entry < 4; entry++) begin
        for (int source = 0; source < 3; source++) begin
          want_vector[b][entry][source]  = need[entry][source] & target[entry][source][b];
          want_uniform[b][entry][source] = need[entry][source] & target[entry][source][4+b];
        end
      end
    end
  end

  // grants
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign grant_vector[b]  = oldest_first(want_vector[b], older, commit_vector[b]);
    assign grant_uniform[b] = oldest_first(want_uniform[b], older, commit_uniform[b]);
  end

  always_comb begin
    granted = '0;
    for (int b = 0; b < 4; b++) begin
      granted = granted | grant_vector[b] | grant_uniform[b];
    end
  end

  // a source that asked and was refused
  assign conflict = |(need & ~granted);

endmodule
