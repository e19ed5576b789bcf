{
  "module": "revision_register",
  "instance": "u_registers.u_revision",
  "parameters": {
    "ADDRESS": 14,
    "VALUE": 513
  },
  "inputs": {
    "request_address": "u_registers.request_address_q",
    "lookup_found": "u_registers.lookup_found_q",
    "lookup_basic": "u_registers.lookup_basic_q"
  },
  "widths": {
    "request_address": 16,
    "lookup_found": 1,
    "lookup_basic": 10,
    "found": 1,
    "basic": 10
  },
  "takes_over": {
    "found": "lookup_found",
    "basic": "lookup_basic"
  },
  "registers": [
    "hit_q"
  ],
  "weights": {
    "found": 20
  },
  "register_fanout": 2,
  "held_from": "M5",
  "tap_weight": 1,
  "upper_tap_weight": 100
}
