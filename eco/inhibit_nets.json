{
  "signals": {
    "test_mode": {"port": "test_mode"},
    "rst_n_core": {"pin": "u_reset_ctrl.u_core_rst_sync.u_bypass/Y"},
    "rst_core_q": {"register": "u_reset_ctrl.rst_core_q"},
    "stream_ok0": {"register": "u_burst_buf.u_read.stream_ok[0]"},
    "stream_ok1": {"register": "u_burst_buf.u_read.stream_ok[1]"},
    "stream_bank": {"register": "u_burst_buf.u_read.stream_bank"},
    "active": {"register": "u_burst_buf.u_slots.active"},
    "last_q": {"register": "u_burst_buf.u_slots.last_q"},
    "phase0": {"register": "u_burst_buf.u_slots.phase[0]"},
    "phase1": {"register": "u_burst_buf.u_slots.phase[1]"},
    "phase2": {"register": "u_burst_buf.u_slots.phase[2]"},
    "phase3": {"register": "u_burst_buf.u_slots.phase[3]"},
    "phase4": {"register": "u_burst_buf.u_slots.phase[4]"},
    "req": {"register": "u_regbus.bb_req"},
    "write": {"register": "u_regbus.bb_write"},
    "addr0": {"register": "u_regbus.bb_addr[0]"},
    "addr1": {"register": "u_regbus.bb_addr[1]"},
    "addr2": {"register": "u_regbus.bb_addr[2]"},
    "addr3": {"register": "u_regbus.bb_addr[3]"},
    "addr4": {"register": "u_regbus.bb_addr[4]"},
    "addr5": {"register": "u_regbus.bb_addr[5]"},
    "addr6": {"register": "u_regbus.bb_addr[6]"},
    "addr7": {"register": "u_regbus.bb_addr[7]"},
    "wdata0": {"register": "u_regbus.bb_wdata[0]"}
  },
  "functions": [
    {
      "name": "rst",
      "signals": ["test_mode", "rst_n_core", "rst_core_q"],
      "function": "(r['test_mode'] & ~r['rst_n_core']) | (~r['test_mode'] & r['rst_core_q'])",
      "search_from": ["u_burst_buf.u_sched.rb_ack"],
      "depth": 16
    },
    {
      "name": "release_ok",
      "signals": ["stream_ok0", "stream_ok1", "stream_bank", "active", "last_q", "phase0", "phase1", "phase2", "phase3", "phase4"],
      "function": "((r['stream_ok1'] & r['stream_bank']) | (r['stream_ok0'] & ~r['stream_bank'])) & (~r['active'] | (r['last_q'] & r['phase4'] & (r['phase3'] | r['phase2'])))",
      "search_from": ["u_burst_buf.u_sched.release_q", "u_burst_buf.u_sched.late_q"],
      "depth": 10
    }
  ],
  "reset": "rst",
  "reset_check": ["u_burst_buf.u_sched.rb_ack", "u_regbus.bb_req"],
  "d_nets": ["u_burst_buf.u_sched.rb_rdata[0]", "u_burst_buf.u_sched.rb_err"]
}
