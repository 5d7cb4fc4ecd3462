// Track merge in the south band
//
// One slice per quadrant, each placed under its own partition. A slice keeps
// its quadrant's key history and compares the neighbours' keys against it,
// so only keys and valid bits go to the neighbouring slices and one hit bit
// comes back from each.
module tlk_merge
  import tlk_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic [3:0]                    trk_valid,
  input  logic [3:0][LW-1:0]            trk_index,
  input  logic [3:0][TIMEW-1:0]         trk_time,
  input  logic [3:0][3:0]               trk_mask,
  input  logic [3:0]                    trk_refit,
  input  logic [3:0][3:0]               trk_lr,
  input  logic [3:0][OUTER*LW-1:0]      trk_key_index,
  input  logic [3:0][OUTER*TAGW-1:0]    trk_key_tag,
  output logic [127:0]                  trk_data
);

  localparam int KEYW = OUTER + OUTER * (LW + TAGW);

  logic [3:0][KEYW-1:0] key_to_left;
  logic [3:0][KEYW-1:0] key_to_right;
  logic [3:0]           hit_to_left;
  logic [3:0]           hit_to_right;

  for (genvar q = 0; q < 4; q++) begin : g_slice
    localparam int LEFT = (q + 3) % 4;
    localparam int RIGHT = (q + 1) % 4;

    tlk_merge_slice #(
      .QUADRANT(q)
    ) u_slice (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .trk_valid       (trk_valid[q]),
      .trk_index       (trk_index[q]),
      .trk_time        (trk_time[q]),
      .trk_mask        (trk_mask[q]),
      .trk_refit       (trk_refit[q]),
      .trk_lr          (trk_lr[q]),
      .trk_key_index   (trk_key_index[q]),
      .trk_key_tag     (trk_key_tag[q]),
      .key_to_left     (key_to_left[q]),
      .key_to_right    (key_to_right[q]),
      .valid_from_left (trk_valid[LEFT]),
      .key_from_left   (key_to_right[LEFT]),
      .valid_from_right(trk_valid[RIGHT]),
      .key_from_right  (key_to_left[RIGHT]),
      .hit_to_left     (hit_to_left[q]),
      .hit_to_right    (hit_to_right[q]),
      .hit_from_left   (hit_to_right[LEFT]),
      .hit_from_right  (hit_to_left[RIGHT]),
      .trk_word        (trk_data[32*q +: 32])
    );
  end

endmodule
