// AXI4-Lite slave for the control registers and the fraction tables, with their core-side end.
module axi_slave #(
  parameter int NUM_BANKS = 8,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         axi_aclk,
  input  logic         axi_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         core_busy,
  output logic [3:0]   lut_req,
  output logic         lut_we,
  output logic [8:0]   lut_addr,
  output logic [63:0]  lut_wdata,
  input  logic [255:0] lut_rdata,
  output logic         ctrl_enable,
  input  logic         tag_error,
  input  logic         event_sent,
  input  logic [3:0]   split_conflict,
  input  logic [3:0]   row_range
);

  localparam logic [31:0] ID_VALUE = {16'h5350, 8'(QUEUE_DEPTH), 4'(NUM_BANKS - 8), 4'h1};
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    WRITE_COLLECT,
    DECODE,
    WAIT_CORE,
    RESPOND
  } state_t;

  // Handshake between the two sides
  logic        request;
  logic        acknowledge;
  logic [31:0] core_rdata;

  // AXI CLOCK GATE
  state_t state;
  logic   axi_gclk;
  logic   gate_enable;

  // Open in reset as well, so that a random start with no reset edge is still cleared
  assign gate_enable = state != IDLE || axi_arvalid || axi_awvalid || !axi_rst_n;

  clock_gate u_gate (
    .clk         (axi_aclk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (axi_gclk)
  );

  // ADDRESS DECODE
  logic [15:0] address;
  logic        write;
  logic [31:0] write_word;
  logic        full_strobe;
  logic [31:0] staged_low;

  logic is_register;
  logic is_id;
  logic is_table;
  logic stage_only;
  logic refused;

  assign is_register = address[15:4] == 12'd0;
  assign is_id = is_register && address[3:2] == 2'd0;
  assign is_table = address[15:14] == 2'b10;
  assign stage_only = is_table && !address[2] && write;
  assign refused = address[1:0] != 2'd0 || !(is_register || is_table) || (write && !full_strobe);

  // ACCESS OUTCOME
  logic        finish;
  logic [1:0]  finish_response;
  logic [31:0] finish_data;

  always_comb begin
    finish = 1'b0;
    finish_response = OKAY;
    finish_data = 32'd0;
    if (state == DECODE) begin
      if (refused) begin
        finish = 1'b1;
        finish_response = SLVERR;
      end else if (is_id) begin
        finish = 1'b1;
        finish_data = ID_VALUE;
      end else if (core_busy) begin
        finish = 1'b1;
        finish_response = SLVERR;
      end else if (stage_only) begin
        finish = 1'b1;
      end
    end else if (state == WAIT_CORE) begin
      if (acknowledge) begin
        finish = 1'b1;
        finish_data = core_rdata;
      end else if (core_busy) begin
        finish = 1'b1;
        finish_response = SLVERR;
      end
    end
  end

  // AXI SIDE
  always_ff @(posedge axi_gclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (axi_arvalid) begin
            axi_arready <= 1'b1;
            state <= READ_ADDRESS;
          end else if (axi_awvalid) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            state <= WRITE_COLLECT;
          end
        end

        READ_ADDRESS: begin
          if (axi_arvalid) begin
            axi_arready <= 1'b0;
            state <= DECODE;
          end
        end

        WRITE_COLLECT: begin
          if (axi_awvalid)
            axi_awready <= 1'b0;
          if (axi_wvalid)
            axi_wready <= 1'b0;
          if ((axi_awvalid || !axi_awready) && (axi_wvalid || !axi_wready))
            state <= DECODE;
        end

        // An access that the core captured before an AXI reset ends within five clk cycles,
        // well inside the shortest AXI reset, so a new request never finds the core occupied.
        DECODE: begin
          if (finish) begin
            state <= RESPOND;
          end else begin
            request <= 1'b1;
            state <= WAIT_CORE;
          end
        end

        WAIT_CORE: begin
          if (finish) begin
            request <= 1'b0;
            state <= RESPOND;
          end
        end

        default: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
            axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase

      if (finish && write) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= finish_response;
      end
    end
  end

  // AXI SIDE GATES
  // The read response and staged half keep their reset values, so their gates open in reset too.
  logic address_enable;
  logic data_enable;
  logic stage_enable;
  logic response_enable;
  logic address_clk;
  logic data_clk;
  logic stage_clk;
  logic response_clk;

  assign address_enable = (state == READ_ADDRESS && axi_arvalid)
                       || (state == WRITE_COLLECT && axi_awvalid && axi_awready);
  assign data_enable = state == WRITE_COLLECT && axi_wvalid && axi_wready;
  assign stage_enable = (state == DECODE && !refused && !core_busy && stage_only) || !axi_rst_n;
  assign response_enable = (finish && !write) || (axi_rvalid && axi_rready) || !axi_rst_n;

  clock_gate u_address_gate (
    .clk         (axi_gclk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  clock_gate u_data_gate (
    .clk         (axi_gclk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  clock_gate u_stage_gate (
    .clk         (axi_gclk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  clock_gate u_response_gate (
    .clk         (axi_gclk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  // Address and direction
  always_ff @(posedge address_clk) begin
    address <= state == READ_ADDRESS ? axi_araddr : axi_awaddr;
    write <= state != READ_ADDRESS;
  end

  always_ff @(posedge data_clk) begin
    write_word <= axi_wdata;
    full_strobe <= axi_wstrb == 4'hf;
  end

  always_ff @(posedge stage_clk or negedge axi_rst_n) begin
    if (!axi_rst_n)
      staged_low <= 32'd0;
    else
      staged_low <= write_word;
  end

  // The valid bit loads 1 on an edge that the gate should shut out, so a gate that fails open
  // raises a false response.
  always_ff @(posedge response_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= 32'd0;
    end else begin
      axi_rvalid <= (finish && !write) || !response_enable;
      axi_rresp <= finish_response;
      axi_rdata <= finish_data;
    end
  end

  // CORE SIDE
  logic       pending;
  logic       capture;
  logic       complete;
  logic [1:0] wait_count;
  logic       access_table;
  logic       access_high;
  logic [1:0] access_lane;
  logic [1:0] access_register;
  logic [3:0] written_bits;
  logic       register_write;

  // The AXI side raises no request while it sees core_busy and withdraws one within two clk
  // cycles of it rising, before the shortest core reset ends, so the capture needs no busy term.
  assign capture = request && !pending;
  assign complete = pending && !acknowledge && wait_count == 2'd0;

  // A register write finds its data word where a table write keeps its upper half
  assign written_bits = lut_wdata[35:32];
  assign register_write = complete && !access_table && lut_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
      wait_count <= 2'd0;
    end else begin
      if (capture) begin
        pending <= 1'b1;
        wait_count <= {address[15] && !write, 1'b0};
      end else if (complete) begin
        acknowledge <= 1'b1;
      end else if (pending && !acknowledge) begin
        wait_count <= wait_count - 2'd1;
      end else if (acknowledge && !request) begin
        acknowledge <= 1'b0;
        pending <= 1'b0;
      end
    end
  end

  // CAPTURED ACCESS
  // The table request loads all ones on an edge that the gate should shut out, so a gate that
  // fails open takes every table port. The access is held here, so an AXI reset during a table
  // write can't change it.
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = capture || lut_req != 4'd0;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n)
      lut_req <= 4'd0;
    else
      lut_req <= ({4{capture && address[15]}} & (4'b0001 << address[13:12])) | {4{!capture_enable}};
  end

  always_ff @(posedge capture_clk) begin
    access_table <= address[15];
    access_high <= address[2];
    access_lane <= address[13:12];
    access_register <= address[3:2];
    lut_we <= write;
    lut_addr <= address[11:3];
    lut_wdata <= {write_word, staged_low};
  end

  // CORE REGISTERS
  logic        tag_error_seen;
  logic        conflict_seen;
  logic        range_seen;
  logic [31:0] event_count;
  logic        status_write;

  assign status_write = register_write && access_register == 2'd2;

  // A new error wins over its clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      tag_error_seen <= 1'b0;
      conflict_seen <= 1'b0;
      range_seen <= 1'b0;
    end else begin
      if (register_write && access_register == 2'd1)
        ctrl_enable <= written_bits[0];
      tag_error_seen <= tag_error || (tag_error_seen && !(status_write && written_bits[1]));
      conflict_seen <= split_conflict != 4'd0 || (conflict_seen && !(status_write && written_bits[2]));
      range_seen <= row_range != 4'd0 || (range_seen && !(status_write && written_bits[3]));
    end
  end

  // Event counter
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (event_sent || !rst_n),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      event_count <= 32'd0;
    else
      event_count <= event_count + 32'd1;
  end

  // READ DATA
  logic [63:0] table_word;
  logic [31:0] register_word;

  assign table_word = lut_rdata[64 * access_lane +: 64];

  always_comb begin
    case (access_register)
      2'd1: register_word = {31'd0, ctrl_enable};
      2'd2: register_word = {28'd0, range_seen, conflict_seen, tag_error_seen, !core_busy};
      default: register_word = event_count;
    endcase
  end

  // A table read completes two cycles after its lookup, as the lane's word register takes it
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= access_table ? (access_high ? table_word[63:32] : table_word[31:0]) : register_word;
  end

endmodule
