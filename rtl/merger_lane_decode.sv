// Delimiter decode and byte compaction selects for one deskew head quantum.
module merger_lane_decode
  import mcrs_pkg::*;
(
  input  logic [63:0]     data,
  input  logic [7:0]      ctrl,

  output logic            start_lane0,
  output logic            start_lane4,

  // Whole quantum, when no preamble bytes are left to skip. The selects put
  // the data lanes before the first stop in order at bytes 0 upwards.
  output logic [7:0][7:0] whole_select,       // [byte][lane]
  output logic            whole_stop,
  output logic            whole_stop_is_start,
  output logic            whole_lane_error,

  // Lanes 4 to 7, when lanes 0 to 3 still hold preamble. /S/ in lane 0 stops
  // this view ahead of lane 4, because it is never preamble.
  output logic [3:0][3:0] upper_select,       // [byte][lane - 4]
  output logic            upper_stop,
  output logic            upper_stop_is_start,
  output logic            upper_lane_error
);

  logic [7:0] is_terminate;
  logic [7:0] is_start;
  logic [7:0] is_stop;
  logic [7:0] is_data;

  // LANE CLASSES
  // Only /S/ in lane 0 or lane 4 opens a frame. /S/ elsewhere is an error lane.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      is_terminate[k] = ctrl[k] & (data[8*k +: 8] == CODE_TERMINATE);
      is_start[k]     = 1'b0;
    end
    is_start[0] = ctrl[0] & (data[7:0] == CODE_START);
    is_start[4] = ctrl[4] & (data[39:32] == CODE_START);
    is_stop     = is_terminate | is_start;
    is_data     = ~ctrl;
  end

  assign start_lane0 = is_start[0];
  assign start_lane4 = is_start[4];

  // DATA LANE COUNTS
  // A lane's output byte is the number of data lanes below it. The counts are
  // kept one-hot, within each half and then combined, so that no adder
  // ripples across the lanes. lower_below[k][n] means n data lanes among
  // lanes 0 to k-1, upper_below[k][n] the same among lanes 4 to 3+k.
  logic [4:0] lower_below [5];
  logic [3:0] upper_below [4];
  logic [7:0] whole_below [8];

  always_comb begin
    lower_below[0] = 5'b00001;
    upper_below[0] = 4'b0001;
    for (int k = 1; k < 5; k++) begin
      lower_below[k] = is_data[k-1] ? {lower_below[k-1][3:0], 1'b0} : lower_below[k-1];
    end
    for (int k = 1; k < 4; k++) begin
      upper_below[k] = is_data[k+3] ? {upper_below[k-1][2:0], 1'b0} : upper_below[k-1];
    end
    for (int k = 0; k < 5; k++) begin
      whole_below[k] = {3'd0, lower_below[k]};
    end
    for (int k = 5; k < 8; k++) begin
      whole_below[k] = '0;
      for (int low = 0; low < 5; low++) begin
        for (int high = 0; high < 4; high++) begin
          if (low + high < 8) begin
            whole_below[k][low+high] = whole_below[k][low+high] | (lower_below[4][low] & upper_below[k-4][high]);
          end
        end
      end
    end
  end

  // WHOLE QUANTUM
  logic [7:0] whole_open;
  logic [7:0] whole_region;
  logic [7:0] whole_first_stop;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      whole_open[k] = 1'b1;
      for (int m = 0; m < k; m++) begin
        whole_open[k] = whole_open[k] & ~is_stop[m];
      end
    end
    whole_region     = whole_open & ~is_stop;
    whole_first_stop = whole_open & is_stop;

    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        whole_select[j][k] = whole_region[k] & is_data[k] & whole_below[k][j];
      end
    end

    whole_stop          = |is_stop;
    whole_stop_is_start = |(whole_first_stop & is_start);
    whole_lane_error    = |(whole_region & ctrl);
  end

  // UPPER HALF
  logic [3:0] upper_open;
  logic [3:0] upper_region;
  logic [3:0] upper_first_stop;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      upper_open[k] = ~is_start[0];
      for (int m = 0; m < k; m++) begin
        upper_open[k] = upper_open[k] & ~is_stop[m+4];
      end
    end
    upper_region     = upper_open & ~is_stop[7:4];
    upper_first_stop = upper_open & is_stop[7:4];

    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        upper_select[j][k] = upper_region[k] & is_data[k+4] & upper_below[k][j];
      end
    end

    upper_stop          = is_start[0] | (|is_stop[7:4]);
    upper_stop_is_start = |(upper_first_stop & is_start[7:4]);
    upper_lane_error    = |(upper_region & ctrl[7:4]);
  end

endmodule
