module control_registers (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [1:0]  core_set,
  output logic [31:0] core_wdata,
  output logic [3:0]  core_wstrb,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_in_reset,

  output logic        control_enable,
  output logic [3:0]  control_modes
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    EXECUTE,
    CORE_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  typedef enum logic [2:0] {
    TARGET_CONTROL,
    TARGET_SELECT,
    TARGET_STATUS,
    TARGET_WINDOW,
    TARGET_NONE
  } target_t;

  state_t state_q;
  target_t target_q;
  logic write_q;
  logic [11:2] address_q;
  logic [31:0] wdata_q;
  logic [3:0] wstrb_q;
  logic [1:0] table_select_q;
  logic enable_q;
  logic [3:0] modes_q;
  logic awready_q;
  logic arready_q;
  logic bvalid_q;
  logic berror_q;
  logic rvalid_q;
  logic rerror_q;
  logic [31:0] rdata_q;
  logic req_q;

  // address decode
  function automatic target_t decode(input logic [11:2] address);
    if (address[11]) begin
      return TARGET_WINDOW;
    end
    case (address[10:2])
      9'd0: return TARGET_CONTROL;
      9'd1: return TARGET_SELECT;
      9'd2: return TARGET_STATUS;
      9'd4: return TARGET_STATUS;
      9'd5: return TARGET_STATUS;
      9'd6: return TARGET_STATUS;
      9'd7: return TARGET_STATUS;
      default: return TARGET_NONE;
    endcase
  endfunction

  function automatic logic reaches_core(input target_t target);
    return (target == TARGET_STATUS) || (target == TARGET_WINDOW);
  endfunction

  target_t write_target;
  target_t read_target;
  logic core_free;
  logic write_allowed;
  logic read_allowed;

  assign write_target = decode(s_axil_awaddr[11:2]);
  assign read_target = decode(s_axil_araddr[11:2]);
  assign core_free = !core_in_reset && !core_ack;
  assign write_allowed = s_axil_awvalid && s_axil_wvalid && (!reaches_core(write_target) || core_free);
  assign read_allowed = s_axil_arvalid && (!reaches_core(read_target) || core_free);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      state_q <= IDLE;
      target_q <= TARGET_NONE;
      write_q <= 1'b0;
      address_q <= '0;
      wdata_q <= '0;
      wstrb_q <= '0;
      table_select_q <= '0;
      enable_q <= 1'b0;
      modes_q <= '0;
      awready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      berror_q <= 1'b0;
      rvalid_q <= 1'b0;
      rerror_q <= 1'b0;
      rdata_q <= '0;
      req_q <= 1'b0;
    end else begin
      case (state_q)
        // writes first
        IDLE: begin
          if (write_allowed) begin
            awready_q <= 1'b1;
            state_q <= WRITE_ACCEPT;
          end else if (read_allowed) begin
            arready_q <= 1'b1;
            state_q <= READ_ACCEPT;
          end
        end

        // a master that is reset with ctrl_rst_n may drop valid before ctrl_rst reaches this side
        WRITE_ACCEPT: begin
          awready_q <= 1'b0;
          write_q <= 1'b1;
          address_q <= s_axil_awaddr[11:2];
          target_q <= write_target;
          wdata_q <= s_axil_wdata;
          wstrb_q <= s_axil_wstrb;
          state_q <= (s_axil_awvalid && s_axil_wvalid) ? EXECUTE : IDLE;
        end

        READ_ACCEPT: begin
          arready_q <= 1'b0;
          write_q <= 1'b0;
          address_q <= s_axil_araddr[11:2];
          target_q <= read_target;
          state_q <= s_axil_arvalid ? EXECUTE : IDLE;
        end

        EXECUTE: begin
          if (target_q == TARGET_WINDOW || (target_q == TARGET_STATUS && !write_q)) begin
            req_q <= 1'b1;
            state_q <= CORE_WAIT;
          end else if (write_q) begin
            if (target_q == TARGET_CONTROL && wstrb_q[0]) begin
              enable_q <= wdata_q[0];
              modes_q <= wdata_q[7:4];
            end
            if (target_q == TARGET_SELECT && wstrb_q[0]) begin
              table_select_q <= wdata_q[1:0];
            end
            berror_q <= !(target_q == TARGET_CONTROL || target_q == TARGET_SELECT);
            bvalid_q <= 1'b1;
            state_q <= WRITE_RESPONSE;
          end else begin
            case (target_q)
              TARGET_CONTROL: rdata_q <= {24'd0, modes_q, 3'd0, enable_q};
              TARGET_SELECT: rdata_q <= {30'd0, table_select_q};
              default: rdata_q <= '0;
            endcase
            rerror_q <= !(target_q == TARGET_CONTROL || target_q == TARGET_SELECT);
            rvalid_q <= 1'b1;
            state_q <= READ_RESPONSE;
          end
        end

        CORE_WAIT: begin
          if (core_ack) begin
            req_q <= 1'b0;
            if (write_q) begin
              berror_q <= core_error;
              bvalid_q <= 1'b1;
              state_q <= WRITE_RESPONSE;
            end else begin
              rdata_q <= core_rdata;
              rerror_q <= core_error;
              rvalid_q <= 1'b1;
              state_q <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            bvalid_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axil_rready) begin
            rvalid_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready = awready_q;
  assign s_axil_arready = arready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = berror_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = rerror_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axil_rdata = rdata_q;

  // held until the ack, since the core reads them while core_req is high
  assign core_req = req_q;
  assign core_write = write_q;
  assign core_addr = {address_q, 2'b00};
  assign core_wdata = wdata_q;
  assign core_wstrb = wstrb_q;
  assign core_set = table_select_q;

  assign control_enable = enable_q;
  assign control_modes = modes_q;

endmodule
