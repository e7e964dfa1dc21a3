// ============================================================================
// wcb_ahb_registers.sv  AHB-Lite register block on the fabric clock
// ============================================================================

module wcb_ahb_registers (
  input  logic        clk,
  input  logic        rst_fabric_n,
  input  logic        test_mode,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Crossing to clk_core
  output logic        request,
  output logic [5:0]  held_address,
  output logic        held_write,
  output logic [1:0]  held_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,

  // Core state pins
  input  logic        rst_core_n,
  input  logic        mbist_mode
);

  localparam logic [31:0] IDENTITY = 32'h57CB_0100;

  // A request withdrawn by a fabric reset may still be taken by the core for
  // up to three clk_core cycles, which then raises a short acknowledge. The
  // first request after a fabric reset waits four fabric cycles, so neither
  // the held data nor a late acknowledge can meet it.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_START,
    CORE_WAIT
  } state_t;

  logic        reset;
  logic        acknowledge_sync;
  logic        core_run_sync;
  logic        core_in_reset;
  logic        mbist_mode_sync;

  state_t      state;
  state_t      state_next;
  logic [2:0]  settle;
  logic [5:0]  address_q;
  logic        write_q;
  logic        start_request;
  logic        withdraw;

  logic        transfer;
  logic        word_access;
  logic        select_identity;
  logic        select_status;
  logic        select_control;
  logic        select_counter;
  logic        access_error;
  logic        accepting;
  logic        address_phase;
  logic        fabric_access;
  logic        core_access;
  logic [31:0] status;

  // --------------------------------------------------------------------------
  // Reset and synchronizers
  // --------------------------------------------------------------------------

  wcb_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_fabric_n),
    .test_mode  (test_mode),
    .reset_out  (reset)
  );

  wcb_sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  wcb_sync2 #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_core_n),
    .data_out (core_run_sync)
  );

  wcb_sync2 #(
    .WIDTH (1)
  ) u_mbist_mode_sync (
    .clk      (clk),
    .data_in  (mbist_mode),
    .data_out (mbist_mode_sync)
  );

  assign core_in_reset = ~core_run_sync;

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------

  assign transfer        = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_access     = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign select_identity = ahb_haddr[11:2] == 10'h000;
  assign select_status   = ahb_haddr[11:2] == 10'h001;
  assign select_control  = (ahb_haddr[11:5] == 7'h00) & (ahb_haddr[4:2] >= 3'd2) & (ahb_haddr[4:2] <= 3'd6);
  assign select_counter  = (ahb_haddr[11:7] == 5'b00010) & (ahb_haddr[3:2] != 2'b11);
  assign access_error    = ~word_access | ~(select_identity | select_status | select_control | select_counter);

  // The synchronized reset ends two fabric edges after rst_fabric_n rises,
  // and a master may start in the first cycle after the pin. Reset therefore
  // still takes an address phase and serves an ID or STATUS read, while
  // state_next stays IDLE to give every access OKAY with no wait state.
  assign accepting     = reset | (state == IDLE) | (state == ERROR_SECOND);
  assign address_phase = transfer & accepting;
  assign fabric_access = address_phase & ~access_error & (select_identity | select_status);
  assign core_access   = address_phase & ~access_error & (select_control | select_counter);

  assign status = {30'd0, mbist_mode_sync, core_in_reset};

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------

  assign start_request = (state == CORE_START) & ~reset & (settle == 3'd0) & ~core_in_reset & ~request & ~acknowledge_sync;
  assign withdraw      = (state == CORE_WAIT) & ~reset & ~acknowledge_sync & core_in_reset;

  always_comb begin
    state_next = state;
    if (reset) begin
      state_next = IDLE;
    end else if (accepting) begin
      if (address_phase & access_error) begin
        state_next = ERROR_FIRST;
      end else if (core_access & core_in_reset) begin
        state_next = ERROR_FIRST;
      end else if (core_access) begin
        state_next = CORE_START;
      end else begin
        state_next = IDLE;
      end
    end else begin
      case (state)
        ERROR_FIRST: begin
          state_next = ERROR_SECOND;
        end

        CORE_START: begin
          if (core_in_reset) begin
            state_next = ERROR_FIRST;
          end else if (start_request) begin
            state_next = CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (acknowledge_sync) begin
            state_next = IDLE;
          end else if (withdraw) begin
            state_next = ERROR_FIRST;
          end
        end

        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    state         <= state_next;
    ahb_hreadyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
    ahb_hresp     <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
  end

  // --------------------------------------------------------------------------
  // Request and settle count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end else if (((state == CORE_WAIT) & acknowledge_sync) | withdraw) begin
      request <= 1'b0;
    end
  end

  // After a withdrawal the ERROR response and the next address phase keep
  // the next request away until the synchronized view shows the core running.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Address phase and read data registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_access) begin
      address_q <= {ahb_haddr[8], ahb_haddr[6:2]};
      write_q   <= ahb_hwrite;
    end else if (reset) begin
      address_q <= 6'd0;
      write_q   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_access) begin
      ahb_hrdata <= select_identity ? IDENTITY : status;
    end else if (reset) begin
      ahb_hrdata <= 32'd0;
    end else if ((state == CORE_WAIT) & acknowledge_sync) begin
      ahb_hrdata <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Held request data
  // --------------------------------------------------------------------------

  // No reset: these change only while request and the synchronized
  // acknowledge are both low, in the cycle that raises the request.
  always_ff @(posedge clk) begin
    if (start_request) begin
      held_address    <= address_q;
      held_write      <= write_q;
      held_write_data <= ahb_hwdata[1:0];
    end
  end

endmodule
