// Clear samples, lowest free fragment slot and rewritten indices of one pixel.
module lane_pixel (
  input  logic [15:0] pixel,
  output logic [11:0] rewritten,    // {bits 15:12, index[1:0] of samples 3 to 0}
  output logic        changed,
  output logic [1:0]  slot
);

  logic [3:0] clear;
  logic [2:0] used;             // slot 3 is free whenever slots 0 to 2 are used
  logic [1:0] free_slot;

  // USED SLOTS
  always_comb begin
    used = '0;
    for (int s = 0; s < 4; s++) begin
      clear[s] = pixel[3*s + 2];
      for (int j = 0; j < 3; j++) begin
        used[j] = used[j] | (!clear[s] && (pixel[3*s +: 2] == 2'(j)));
      end
    end
  end

  // LOWEST FREE SLOT
  always_comb begin
    if (!used[0]) begin
      free_slot = 2'd0;
    end else if (!used[1]) begin
      free_slot = 2'd1;
    end else if (!used[2]) begin
      free_slot = 2'd2;
    end else begin
      free_slot = 2'd3;
    end
  end

  // REWRITTEN INDICES
  // Bit 2 of every rewritten index is 0, so it is not carried.
  always_comb begin
    rewritten[11:8] = pixel[15:12];
    for (int s = 0; s < 4; s++) begin
      rewritten[2*s +: 2] = clear[s] ? free_slot : pixel[3*s +: 2];
    end
  end

  assign changed = |clear;
  assign slot = changed ? free_slot : 2'd0;

endmodule
