// Delimiter decode and byte compaction selects for one deskew head quantum.
module merger_lane_decode
  import mcrs_pkg::*;
(
  input  logic [63:0]     data,
  input  logic [7:0]      ctrl,

  output logic            start_lane0,
  output logic            start_lane4,

  // Whole quantum, when no preamble bytes are left to skip
  output logic [3:0]      whole_count,
  output logic [7:0][7:0] whole_select,       // [byte][lane]
  output logic            whole_stop,
  output logic            whole_stop_is_start,
  output logic            whole_lane_error,

  // Lanes 4 to 7, when lanes 0 to 3 still hold preamble
  output logic [2:0]      upper_count,
  output logic [3:0][3:0] upper_select,       // [byte][lane - 4]
  output logic            upper_stop,
  output logic            upper_stop_is_start,
  output logic            upper_lane_error
);

  logic [7:0] is_terminate;
  logic [7:0] is_start;
  logic [7:0] is_stop;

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
  end

  assign start_lane0 = is_start[0];
  assign start_lane4 = is_start[4];

  // WHOLE QUANTUM
  // Output byte positions count the data lanes below each lane. They depend
  // on the control bits alone, so they are ready as early as the stop lane.
  logic [7:0]      whole_open;
  logic [7:0]      whole_region;
  logic [7:0]      whole_first_stop;
  logic [2:0]      whole_position [8];
  logic [3:0]      whole_data_lanes;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      whole_open[k] = 1'b1;
      for (int m = 0; m < k; m++) begin
        whole_open[k] = whole_open[k] & ~is_stop[m];
      end
    end
    whole_region     = whole_open & ~is_stop;
    whole_first_stop = whole_open & is_stop;

    whole_position[0] = 3'd0;
    for (int k = 1; k < 8; k++) begin
      whole_position[k] = whole_position[k-1] + {2'b00, ~ctrl[k-1]};
    end
    whole_data_lanes = {1'b0, whole_position[7]} + {3'b000, ~ctrl[7]};

    whole_count = whole_data_lanes;
    for (int k = 0; k < 8; k++) begin
      if (whole_first_stop[k]) begin
        whole_count = {1'b0, whole_position[k]};
      end
    end

    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        whole_select[j][k] = whole_region[k] & ~ctrl[k] & (whole_position[k] == 3'(j));
      end
    end

    whole_stop          = |is_stop;
    whole_stop_is_start = |(whole_first_stop & is_start);
    whole_lane_error    = |(whole_region & ctrl);
  end

  // UPPER HALF
  logic [3:0]      upper_open;
  logic [3:0]      upper_region;
  logic [3:0]      upper_first_stop;
  logic [1:0]      upper_position [4];
  logic [2:0]      upper_data_lanes;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      upper_open[k] = 1'b1;
      for (int m = 0; m < k; m++) begin
        upper_open[k] = upper_open[k] & ~is_stop[m+4];
      end
    end
    upper_region     = upper_open & ~is_stop[7:4];
    upper_first_stop = upper_open & is_stop[7:4];

    upper_position[0] = 2'd0;
    for (int k = 1; k < 4; k++) begin
      upper_position[k] = upper_position[k-1] + {1'b0, ~ctrl[k+3]};
    end
    upper_data_lanes = {1'b0, upper_position[3]} + {2'b00, ~ctrl[7]};

    upper_count = upper_data_lanes;
    for (int k = 0; k < 4; k++) begin
      if (upper_first_stop[k]) begin
        upper_count = {1'b0, upper_position[k]};
      end
    end

    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        upper_select[j][k] = upper_region[k] & ~ctrl[k+4] & (upper_position[k] == 2'(j));
      end
    end

    upper_stop          = |is_stop[7:4];
    upper_stop_is_start = |(upper_first_stop & is_start[7:4]);
    upper_lane_error    = |(upper_region & ctrl[7:4]);
  end

endmodule
