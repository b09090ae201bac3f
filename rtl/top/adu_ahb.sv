// ----------------------------------------------------------------------
// adu_ahb.sv   AHB-Lite slave and fab_clk half of handshake
// ----------------------------------------------------------------------

module adu_ahb (
  input  logic        fab_clk,
  input  logic        rst_n,
  input  logic        ctl_up,

  input  logic        ahb_hsel,
  input  logic [15:2] ahb_haddr,
  input  logic [1:1]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        hs_req,
  output logic        hs_write,
  output logic [15:2] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata
);

  // ----------------------------------------------------------------------
  // Crossing inputs
  // ----------------------------------------------------------------------

  // Both synchronizers are left out of reset so that they show the true
  // level of the other side from the first cycle after a fab_clk reset. A
  // cleared copy of hs_ack would let a new request meet a stale ack.
  logic ack_seen;
  logic ctl_running;

  adu_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (hs_ack),
    .q     (ack_seen)
  );

  adu_sync #(.WIDTH(1)) u_ctl_reset_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (ctl_up),
    .q     (ctl_running)
  );

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------

  // The registered address is decoded as a transfer leaves HELD or DATA,
  // which keeps the decode off the bus inputs. An unmapped transfer
  // therefore sees one wait state before its ERROR, and a transfer at
  // ADU_STATUS one before its OKAY.
  logic mapped;
  logic select_status;

  assign select_status = (hs_addr == 14'h0002);
  assign mapped        = (hs_addr[15:14] == 2'b10) | (hs_addr[15:3] == '0) | select_status;

  // ----------------------------------------------------------------------
  // Transfer state
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    HELD,
    DATA,
    REQUEST,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic   start;
  logic   open;

  // In reset an address phase is taken from the bus inputs alone, so that
  // no reset value reads the state: ahb_hready is low while a held
  // transfer waits, so a held transfer is not taken twice.
  assign open  = (state == IDLE) | (state == ERROR_LAST) | !rst_n;
  assign start = open & ahb_hsel & ahb_htrans[1] & ahb_hready;

  // The synchronized reset ends two edges after fab_rst_n rises, and a
  // master may start in that gap. Its address phase is therefore taken even
  // in reset and held in HELD with hreadyout low until the slave runs. HELD
  // lasts at most two cycles of reset, the length of that gap: held_first
  // marks the first of them. Every value loaded in reset depends on the
  // bus inputs and on held_first alone, which reset loads from the bus
  // inputs, so the slave is idle by the second edge of a reset with the
  // bus idle, from any start state, known or unknown. A transfer caught by
  // a ctl_clk reset is ended with ERROR, because the bus must see every
  // data phase complete.
  logic       held_first;

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      hs_req     <= 1'b0;
      ahb_hresp  <= 1'b0;
      held_first <= start;
      if (start | held_first) begin
        state         <= HELD;
        ahb_hreadyout <= 1'b0;
      end else begin
        state         <= IDLE;
        ahb_hreadyout <= 1'b1;
      end
    end else begin
      held_first <= 1'b0;
      case (state)
        IDLE, ERROR_LAST: begin
          if (start & !ctl_running) begin
            state         <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (start) begin
            state         <= DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
          end else begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end

        HELD, DATA: begin
          if (!ctl_running | !mapped) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (select_status) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
          end else begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!ctl_running) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!ack_seen) begin
            state  <= WAIT_ACK;
            hs_req <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (!ctl_running) begin
            state     <= ERROR_FIRST;
            hs_req    <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (ack_seen) begin
            state         <= IDLE;
            hs_req        <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state         <= ERROR_LAST;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end

        default: begin
          state         <= IDLE;
          hs_req        <= 1'b0;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Status register
  // ----------------------------------------------------------------------

  // UNMAPPED is set as an unmapped transfer leaves its first ERROR cycle,
  // whatever caused the ERROR. The set is tested ahead of the clear so that
  // a refused access is not lost should the two ever meet. The clear reads
  // ahb_hwdata from the bus, because hs_wdata is loaded at the same edge.
  logic status_done;
  logic unmapped;

  assign status_done = ((state == HELD) | (state == DATA)) & ctl_running & select_status;

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      unmapped <= 1'b0;
    end else if ((state == ERROR_FIRST) & !mapped) begin
      unmapped <= 1'b1;
    end else if (status_done & hs_write & ahb_hwdata[0]) begin
      unmapped <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Address, data and read data
  // ----------------------------------------------------------------------

  // These registers change only while hs_req is low, a cycle or more
  // before it rises, so the ctl_clk side samples them stable.
  always_ff @(posedge fab_clk) begin
    if (start) begin
      hs_write <= ahb_hwrite;
      hs_addr  <= ahb_haddr;
    end
    if ((state == HELD) | (state == DATA)) begin
      hs_wdata <= ahb_hwdata;
    end
  end

  // Read data stand only in the cycle that completes a transfer with OKAY,
  // so every ERROR cycle reads 0. An acknowledge that meets a ctl_clk reset
  // ends in ERROR and is not loaded.
  always_ff @(posedge fab_clk) begin
    if ((state == WAIT_ACK) & ack_seen & ctl_running) begin
      ahb_hrdata <= hs_rdata;
    end else if (status_done) begin
      ahb_hrdata <= {31'b0, unmapped};
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
