// Load bus fan-out
module load_fanout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Requests from the L1 port
  input  logic             req_valid,
  input  logic             req_read,
  input  logic [2:0]       req_row,
  input  logic [9:0]       req_addr,
  input  logic [63:0]      req_data,

  // Tile load and read-back pins
  output logic [7:0]       ld_valid,
  output logic [7:0]       rb_req_valid,
  output logic [7:0][9:0]  row_addr,
  output logic [7:0][63:0] row_data
);

  // Trunk stages run south from the north end, then the bus splits into an
  // upper copy for rows 2 to 5 and a lower copy for rows 0, 1, 6 and 7, so
  // that every tile sees a request after the same number of cycles.
  localparam int TRUNK_STAGES = 2;

  // Rows served by each branch
  function automatic logic [2:0] upper_row(int j);
    return 3'(j + 2);
  endfunction

  function automatic logic [2:0] lower_row(int j);
    return (j < 2) ? 3'(j) : 3'(j + 4);
  endfunction

  logic        trunk_valid [TRUNK_STAGES];
  logic        trunk_read  [TRUNK_STAGES];
  logic [2:0]  trunk_row   [TRUNK_STAGES];
  logic [9:0]  trunk_addr  [TRUNK_STAGES];
  logic [63:0] trunk_data  [TRUNK_STAGES];

  logic        last_valid;
  logic        last_read;
  logic [2:0]  last_row;
  logic [9:0]  last_addr;
  logic [63:0] last_data;

  logic [3:0]  upper_load;
  logic [3:0]  upper_read;
  logic [3:0]  lower_load;
  logic [3:0]  lower_read;
  logic [9:0]  upper_addr;
  logic [9:0]  lower_addr;
  logic [63:0] upper_data;
  logic [63:0] lower_data;

  // Carry requests down the trunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TRUNK_STAGES; i++) begin
        trunk_valid[i] <= 1'b0;
      end
    end else begin
      trunk_valid[0] <= req_valid;
      for (int i = 1; i < TRUNK_STAGES; i++) begin
        trunk_valid[i] <= trunk_valid[i-1];
      end
    end
  end

  // Clock each stage's fields only with a request in it
  for (genvar i = 0; i < TRUNK_STAGES; i++) begin : g_trunk
    logic        stage_valid;
    logic        stage_clk;
    logic        previous_read;
    logic [2:0]  previous_row;
    logic [9:0]  previous_addr;
    logic [63:0] previous_data;
    logic        read;
    logic [2:0]  row;
    logic [9:0]  addr;
    logic [63:0] data;

    if (i == 0) begin : g_first
      assign stage_valid   = req_valid;
      assign previous_read = req_read;
      assign previous_row  = req_row;
      assign previous_addr = req_addr;
      assign previous_data = req_data;
    end else begin : g_next
      assign stage_valid   = trunk_valid[i-1];
      assign previous_read = trunk_read[i-1];
      assign previous_row  = trunk_row[i-1];
      assign previous_addr = trunk_addr[i-1];
      assign previous_data = trunk_data[i-1];
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_valid),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      read <= previous_read;
      row  <= previous_row;
      addr <= previous_addr;
      data <= previous_data;
    end

    assign trunk_read[i] = read;
    assign trunk_row[i]  = row;
    assign trunk_addr[i] = addr;
    assign trunk_data[i] = data;
  end

  assign last_valid = trunk_valid[TRUNK_STAGES-1];
  assign last_read  = trunk_read[TRUNK_STAGES-1];
  assign last_row   = trunk_row[TRUNK_STAGES-1];
  assign last_addr  = trunk_addr[TRUNK_STAGES-1];
  assign last_data  = trunk_data[TRUNK_STAGES-1];

  // Decode the row into each branch's tile valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_load <= 4'd0;
      upper_read <= 4'd0;
      lower_load <= 4'd0;
      lower_read <= 4'd0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        upper_load[j] <= last_valid && !last_read && (last_row == upper_row(j));
        upper_read[j] <= last_valid && last_read && (last_row == upper_row(j));
        lower_load[j] <= last_valid && !last_read && (last_row == lower_row(j));
        lower_read[j] <= last_valid && last_read && (last_row == lower_row(j));
      end
    end
  end

  // Copy the fields into both branches only with a request
  logic branch_clk;

  clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (last_valid),
    .test_enable (scan_en),
    .gated_clk   (branch_clk)
  );

  always_ff @(posedge branch_clk) begin
    upper_addr <= last_addr;
    upper_data <= last_data;
    lower_addr <= last_addr;
    lower_data <= last_data;
  end

  // Drive the tile pins from the nearer branch
  for (genvar j = 0; j < 4; j++) begin : g_branch
    assign ld_valid[upper_row(j)]     = upper_load[j];
    assign rb_req_valid[upper_row(j)] = upper_read[j];
    assign row_addr[upper_row(j)]     = upper_addr;
    assign row_data[upper_row(j)]     = upper_data;
    assign ld_valid[lower_row(j)]     = lower_load[j];
    assign rb_req_valid[lower_row(j)] = lower_read[j];
    assign row_addr[lower_row(j)]     = lower_addr;
    assign row_data[lower_row(j)]     = lower_data;
  end

endmodule
