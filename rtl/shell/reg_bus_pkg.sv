package reg_bus_pkg;

  // configuration from the register file, held in clk_core
  typedef struct packed {
    logic [3:0][47:0] port_mac;
    logic [3:0][31:0] port_ip;
    logic [3:0]       port_enable;
    logic [15:0]      listen_port;
    logic [23:0]      tick_cycles;
    logic [15:0]      rto_init;
    logic [15:0]      rto_min;
    logic [15:0]      rto_max;
    logic [7:0]       delack_ticks;
    logic [3:0]       retries;
    logic [3:0]       syn_retries;
    logic [15:0]      receive_window_init;
    logic [23:0]      forward_budget;
    logic [6:0]       command_cap;
  } config_t;

  // soft reset requests, each held for RESET_PULSE core cycles
  typedef struct packed {
    logic       link_r;
    logic       link_l;
    logic [3:0] rx;
    logic       sdram;
    logic       tx;
    logic       core;
  } soft_reset_t;

  // status seen by the register file, all in clk_core except the PLL locks
  typedef struct packed {
    logic [3:0]      port_link_up;
    logic [3:0]      rx_clock_lost;
    logic            link_up;
    logic [2:0]      link_state;
    logic [7:0]      link_epoch;
    logic [15:0]     link_slots;
    logic            sdram_ready;
    logic [3:0][7:0] open_connections;
  } status_t;

  // one-cycle event pulses for the statistics counters
  typedef struct packed {
    logic [3:0] rx_frame;
    logic [3:0] rx_fcs_error;
    logic [3:0] rx_overflow;
    logic [3:0] tx_frame;
    logic [3:0] retransmit;
    logic [3:0] header_digest_error;
    logic [3:0] data_digest_error;
    logic       link_crc_error;
    logic       retrain;
    logic       router_reject;
  } stat_event_t;

endpackage
