module odp_pclk_regs (
  input  logic             clk,
  input  logic             cfg_rst_n,
  input  logic             status_rst_n,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [15:0]      cfg_wdata,
  output logic             cfg_done,
  output logic             cfg_err,
  output logic [15:0]      cfg_rdata,
  input  logic             window_open,
  input  logic             writeback_on,
  input  logic             fetch_on,
  input  logic             fetch_late,
  input  logic             writeback_late,
  input  logic             fifo_overflow,
  input  logic             line_err,
  output logic             pclk_error,
  input  logic [31:0][7:0] back_table,
  input  logic [31:0][7:0] front_table,
  output logic             table_write,
  output logic [5:0]       table_index,
  output logic [7:0]       table_data,
  output logic [11:0]      frame_rows,
  output logic [7:0]       line_groups,
  output logic [9:0]       back_min,
  output logic [9:0]       back_max,
  output logic [9:0]       front_min,
  output logic [9:0]       front_max,
  output logic [7:0]       gain_back,
  output logic [7:0]       gain_front
);

  // address decode
  logic config_hit;
  logic status_hit;
  logic table_hit;
  logic mapped;
  logic held_write;

  assign config_hit = cfg_addr[7:3] == 5'b00010;
  assign status_hit = cfg_addr == 8'h20;
  assign table_hit = cfg_addr[7:6] == 2'b01;
  assign mapped = config_hit || status_hit || table_hit;
  assign held_write = cfg_req && cfg_write && (config_hit || table_hit);

  logic [3:0] unused_wdata;

  assign unused_wdata = cfg_wdata[15:12];

  // write held for the blanking window
  logic        pending;
  logic [6:0]  pending_addr;
  logic [11:0] pending_data;
  logic        land;

  assign land = pending && window_open;

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      pending <= 1'b0;
      pending_addr <= '0;
      pending_data <= '0;
    end else begin
      if (held_write) begin
        pending <= 1'b1;
        pending_addr <= cfg_addr[6:0];
        pending_data <= cfg_wdata[11:0];
      end else if (land) begin
        pending <= 1'b0;
      end
    end
  end

  assign table_write = land && pending_addr[6];
  assign table_index = pending_addr[5:0];
  assign table_data = pending_data[7:0];

  // configuration registers
  logic config_write;

  assign config_write = land && (pending_addr[6:3] == 4'b0010);

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      frame_rows <= 12'd2160;
      line_groups <= 8'd240;
      back_min <= 10'd0;
      back_max <= 10'd1023;
      front_min <= 10'd0;
      front_max <= 10'd1023;
      gain_back <= 8'd64;
      gain_front <= 8'd64;
    end else if (config_write) begin
      case (pending_addr[2:0])
        3'd0: frame_rows <= pending_data;
        3'd1: line_groups <= pending_data[7:0];
        3'd2: back_min <= pending_data[9:0];
        3'd3: back_max <= pending_data[9:0];
        3'd4: front_min <= pending_data[9:0];
        3'd5: front_max <= pending_data[9:0];
        3'd6: gain_back <= pending_data[7:0];
        default: gain_front <= pending_data[7:0];
      endcase
    end
  end

  // sticky status, setting wins over clearing
  logic [3:0] sticky;
  logic [3:0] clear;
  logic [3:0] set;

  assign clear = (cfg_req && cfg_write && status_hit) ? cfg_wdata[3:0] : 4'd0;
  assign set = {line_err, fifo_overflow, writeback_late, fetch_late};

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      sticky <= '0;
      pclk_error <= 1'b0;
    end else begin
      sticky <= (sticky & ~clear) | set;
      pclk_error <= |sticky;
    end
  end

  // read data
  logic [15:0] read_data;

  always_comb begin
    read_data = 16'd0;
    if (table_hit) begin
      read_data[7:0] = cfg_addr[5] ? front_table[cfg_addr[4:0]] : back_table[cfg_addr[4:0]];
    end else if (status_hit) begin
      read_data[3:0] = sticky;
      read_data[10:8] = {fetch_on, writeback_on, window_open};
    end else if (config_hit) begin
      case (cfg_addr[2:0])
        3'd0: read_data[11:0] = frame_rows;
        3'd1: read_data[7:0] = line_groups;
        3'd2: read_data[9:0] = back_min;
        3'd3: read_data[9:0] = back_max;
        3'd4: read_data[9:0] = front_min;
        3'd5: read_data[9:0] = front_max;
        3'd6: read_data[7:0] = gain_back;
        default: read_data[7:0] = gain_front;
      endcase
    end
  end

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      cfg_done <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= (cfg_req && !held_write) || land;
      cfg_err <= cfg_req && !mapped;
      cfg_rdata <= (cfg_req && !cfg_write && mapped) ? read_data : 16'd0;
    end
  end

endmodule
