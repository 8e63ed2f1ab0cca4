// ----------------------------------------------------------------------------
// split_top.sv  -  one synchronized reset across unit instances
// ----------------------------------------------------------------------------
module split_unit #(
  parameter logic [7:0] SEED = 8'h01
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [3:0]  data,
  output logic [19:0] state
);

  logic [7:0] count;
  logic [7:0] pattern;
  logic [3:0] sample;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count   <= '0;
      pattern <= SEED;
      sample  <= 4'hA;
    end else begin
      if (enable) count <= count + 8'd1;
      pattern <= {pattern[6:0], ^(pattern & 8'hB8) ^ data[0]};
      sample  <= data ^ count[3:0];
    end
  end

  assign state = {sample, pattern, count};

endmodule


// Fewer loads than a group needs, so these stay on the original net
module split_few (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] data,
  output logic [1:0] held
);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) held <= 2'b01;
    else     held <= held ^ data;
  end

endmodule


// Two units one level below the grouping depth, so they share one copy
module split_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [7:0]  data,
  output logic [39:0] state
);

  split_unit #(.SEED(8'h5A)) u_first (
    .clk, .rst, .enable, .data (data[3:0]), .state (state[19:0])
  );

  split_unit #(.SEED(8'hC3)) u_second (
    .clk, .rst, .enable (~enable), .data (data[7:4]), .state (state[39:20])
  );

endmodule


module split_lower (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [7:0]  data,
  output logic [39:0] state
);

  split_pair u_pair (.clk, .rst, .enable, .data, .state);

endmodule


module split_cluster (
  input  logic        clk,
  input  logic        rst,
  input  logic        unit_rst,
  input  logic        enable,
  input  logic [15:0] data,
  output logic [79:0] state
);

  split_unit #(.SEED(8'h81)) u_upper (
    .clk, .rst, .enable, .data (data[3:0]), .state (state[19:0])
  );

  split_unit #(.SEED(8'h3C)) u_side (
    .clk, .rst (unit_rst), .enable (~enable), .data (data[7:4]), .state (state[39:20])
  );

  split_lower u_lower (
    .clk, .rst (unit_rst), .enable, .data (data[15:8]), .state (state[79:40])
  );

endmodule


module split_top (
  input  logic         clk,
  input  logic         arst_n,
  input  logic         clear_request,
  input  logic         enable,
  input  logic [15:0]  data,
  input  logic [128:0] invert,
  output logic [128:0] view
);

  logic        rst;
  logic        unit_rst;
  logic [1:0]  chain;
  logic [3:0]  top_count;
  logic        clear;
  logic [1:0]  few;
  logic [19:0] left;
  logic [19:0] right;
  logic [79:0] cluster;

  // ==========================================================================
  // Reset synchronizer
  // ==========================================================================
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) chain <= '1;
    else         chain <= {chain[0], 1'b0};
  end

  assign rst = chain[1];

  // ==========================================================================
  // Top-level registers
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      top_count <= '0;
      clear     <= 1'b0;
    end else begin
      top_count <= top_count + {3'd0, enable};
      clear     <= clear_request;
    end
  end

  // A second net, driven by a LUT, for the units that a clear also resets
  assign unit_rst = rst | clear;

  // ==========================================================================
  // Units
  // ==========================================================================
  split_unit #(.SEED(8'h01)) u_left (
    .clk, .rst, .enable, .data (data[3:0]), .state (left)
  );

  split_unit #(.SEED(8'hFF)) u_right (
    .clk, .rst, .enable (~enable), .data (data[7:4]), .state (right)
  );

  split_few u_few (.clk, .rst, .data (data[9:8]), .held (few));

  split_cluster u_cluster (
    .clk, .rst, .unit_rst, .enable, .data, .state (cluster)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // Every register reaches an output through an XOR with an input. Yosys
  // names a flip-flop after its output net, and a register wired straight to
  // a top port would take the port's name and leave its unit's group.
  assign view = invert ^ {cluster, right, left, few, clear, top_count, chain};

endmodule
