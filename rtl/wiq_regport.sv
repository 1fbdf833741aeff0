// Register port and snapshot

module wiq_regport
  import wiq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_int,
  input  logic                        reg_clk,
  input  logic                        reg_rst_int,

  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  input  logic [BANKS*COUNT_BITS-1:0] occupancy,
  input  logic [BANKS*COUNT_BITS-1:0] withheld,
  input  logic [GROUPS-1:0]           free_groups,
  input  logic [GROUP_BITS-1:0]       open_group,
  input  logic                        group_open,
  input  logic [AGE_BITS-1:0]         age,
  input  logic [BANKS/2-1:0]          vec_drop,
  output logic [BANKS*COUNT_BITS-1:0] limit
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h01;
  localparam logic [7:0] ADDR_LIMIT = 8'h08;
  localparam logic [7:0] ADDR_SNAP_OCC_LO = 8'h10;
  localparam logic [7:0] ADDR_SNAP_OCC_HI = 8'h11;
  localparam logic [7:0] ADDR_SNAP_HELD_LO = 8'h12;
  localparam logic [7:0] ADDR_SNAP_HELD_HI = 8'h13;
  localparam logic [7:0] ADDR_SNAP_GROUPS = 8'h14;
  localparam logic [7:0] ADDR_SNAP_DROPPED = 8'h15;
  localparam logic [7:0] ADDR_SNAP_AGE0 = 8'h18;
  localparam logic [7:0] ADDR_SNAP_AGE1 = 8'h19;
  localparam logic [7:0] ADDR_SNAP_AGE2 = 8'h1A;
  localparam logic [7:0] ADDR_SNAP_AGE3 = 8'h1B;

  localparam logic [31:0] ID_VALUE = {8'(WAKE_BUSES), 8'(GROUPS), 8'(BANKS), 8'(ENTRIES)};

  // reg_clk side
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic        reg_ack_q;
  logic [31:0] rdata_q;

  // clk side
  logic                  req_sync;
  logic                  req_seen_q;
  logic                  access;
  logic [31:0]           read_value;
  logic [31:0]           rdata_hold_q;
  logic [COUNT_BITS-1:0] limit_q [BANKS];
  logic [15:0]           drop_count_q;
  logic [2:0]            drop_new;
  logic [3:0]            drop_low_sum;
  logic [12:0]           drop_high_plus_one;
  logic [COUNT_BITS-1:0] snap_occ_q [BANKS];
  logic [COUNT_BITS-1:0] snap_held_q [BANKS];
  logic [GROUPS-1:0]     snap_free_q;
  logic [GROUP_BITS-1:0] snap_open_id_q;
  logic                  snap_open_q;
  logic [15:0]           snap_dropped_q;
  logic [AGE_BITS-1:0]   snap_age_q;

  // launch the request
  always_ff @(posedge reg_clk) begin
    if (reg_rst_int) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // Hold the command while the request is up. The clk side reads these
  // flops only when the synchronized request has arrived, so they need no
  // synchronizer of their own.
  always_ff @(posedge reg_clk) begin
    if (!req_q) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // bring the acknowledge back
  wiq_sync u_ack_sync (
    .clk (reg_clk),
    .d   (req_seen_q),
    .q   (ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst_int) begin
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= ack_sync;
    end
  end

  // capture read data as the acknowledge rises
  always_ff @(posedge reg_clk) begin
    if (ack_sync && !reg_ack_q && !reg_rst_int) begin
      rdata_q <= rdata_hold_q;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = rdata_q;

  // receive the request
  wiq_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (rst_int) begin
      req_seen_q <= 1'b0;
    end else begin
      req_seen_q <= req_sync;
    end
  end

  assign access = req_sync & ~req_seen_q & ~rst_int;

  // select the read value
  always_comb begin
    read_value = '0;
    case (addr_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_SNAP_OCC_LO: begin
        for (int b = 0; b < 4; b++) begin
          read_value[8*b +: 8] = 8'(snap_occ_q[b]);
        end
      end
      ADDR_SNAP_OCC_HI: begin
        for (int b = 0; b < 4; b++) begin
          read_value[8*b +: 8] = 8'(snap_occ_q[b+4]);
        end
      end
      ADDR_SNAP_HELD_LO: begin
        for (int b = 0; b < 4; b++) begin
          read_value[8*b +: 8] = 8'(snap_held_q[b]);
        end
      end
      ADDR_SNAP_HELD_HI: begin
        for (int b = 0; b < 4; b++) begin
          read_value[8*b +: 8] = 8'(snap_held_q[b+4]);
        end
      end
      ADDR_SNAP_GROUPS: read_value = 32'({snap_open_q, snap_open_id_q, snap_free_q});
      ADDR_SNAP_DROPPED: read_value = 32'(snap_dropped_q);
      ADDR_SNAP_AGE0: read_value = snap_age_q[31:0];
      ADDR_SNAP_AGE1: read_value = snap_age_q[63:32];
      ADDR_SNAP_AGE2: read_value = snap_age_q[95:64];
      ADDR_SNAP_AGE3: read_value = 32'(snap_age_q[AGE_BITS-1:96]);
      default: begin
        for (int b = 0; b < BANKS; b++) begin
          if (addr_q == ADDR_LIMIT + 8'(b)) begin
            read_value = 32'(limit_q[b]);
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !write_q) begin
      rdata_hold_q <= read_value;
    end
  end

  // write the bank limits
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst_int) begin
        limit_q[b] <= COUNT_BITS'(ENTRIES);
      end else if (access && write_q && (addr_q == ADDR_LIMIT + 8'(b))) begin
        if (wdata_q[5:0] > 6'(ENTRIES)) begin
          limit_q[b] <= COUNT_BITS'(ENTRIES);
        end else begin
          limit_q[b] <= COUNT_BITS'(wdata_q[5:0]);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      limit[b*COUNT_BITS +: COUNT_BITS] = limit_q[b];
    end
  end

  // count dropped ops
  always_comb begin
    drop_new = '0;
    for (int b = 0; b < BANKS / 2; b++) begin
      drop_new = drop_new + 3'(vec_drop[b]);
    end
  end

  // The drops arrive late in the cycle, so only the low three bits add them
  // and the upper bits choose between two sums formed from the register.
  assign drop_low_sum = {1'b0, drop_count_q[2:0]} + {1'b0, drop_new};
  assign drop_high_plus_one = drop_count_q[15:3] + 13'd1;

  always_ff @(posedge clk) begin
    if (rst_int) begin
      drop_count_q <= '0;
    end else begin
      drop_count_q <= {drop_low_sum[3] ? drop_high_plus_one : drop_count_q[15:3], drop_low_sum[2:0]};
    end
  end

  // take the snapshot
  always_ff @(posedge clk) begin
    if (rst_int) begin
      for (int b = 0; b < BANKS; b++) begin
        snap_occ_q[b] <= '0;
        snap_held_q[b] <= '0;
      end
      snap_free_q <= '0;
      snap_open_id_q <= '0;
      snap_open_q <= 1'b0;
      snap_dropped_q <= '0;
      snap_age_q <= '0;
    end else if (access && write_q && (addr_q == ADDR_SNAPSHOT)) begin
      for (int b = 0; b < BANKS; b++) begin
        snap_occ_q[b] <= occupancy[b*COUNT_BITS +: COUNT_BITS];
        snap_held_q[b] <= withheld[b*COUNT_BITS +: COUNT_BITS];
      end
      snap_free_q <= free_groups;
      snap_open_id_q <= open_group;
      snap_open_q <= group_open;
      snap_dropped_q <= drop_count_q;
      snap_age_q <= age;
    end
  end

endmodule
