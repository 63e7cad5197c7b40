{
  "about": [
    "Metal-only patch of release 1.3: CONTROL.COUNT_HOLD from the spare cells of release 1.2.",
    "Written by hand from the change of the register block (specification, section 13) and read by",
    "flow/eco_spares.py, which finds the base nets, checks the result by signatures and writes the patch",
    "for flow/eco_rewire.tcl. A net is $name for a net of the patch, new:NAME for the base net whose",
    "signature equals that of NAME in the new netlist (~new:NAME for its complement), pin:CELL/PIN for",
    "the base net on a pin, pin:driver:CELL/PIN:PIN2 for the net on pin PIN2 of the cell that drives",
    "CELL/PIN, or tie:low for the cluster's low tie. A spare input that is not listed keeps its tie.",
    "A reconnect moves a base pin to a net of the patch. A rewire moves an input of a base cell to",
    "another base net of equal signature: the old enables take the reset from early in its buffer",
    "tree, so that the patch's gates after them meet timing.",
    "focus holds the register address at CONTROL's 0x44 in most patterns of a second signature run."
  ],
  "register": {
    "name": "regs.count_hold_reg",
    "master": "SDFHx1",
    "pins": {
      "D": "$count_hold_next",
      "QN": "$count_hold_n"
    }
  },
  "cells": [
    {
      "name": "count_hold",
      "master": "INVx2",
      "pins": {
        "A": "$count_hold_n",
        "Y": "$count_hold"
      }
    },
    {
      "name": "control_write",
      "master": "INVx2",
      "pins": {
        "A": "new:_43124_",
        "Y": "$control_write"
      }
    },
    {
      "name": "hold_select",
      "master": "AOI22x1",
      "pins": {
        "A1": "$control_write",
        "A2": "new:_00051_",
        "B1": "new:_43124_",
        "B2": "$count_hold_n",
        "Y": "$hold_select"
      }
    },
    {
      "name": "hold_select_n",
      "master": "INVx2",
      "pins": {
        "A": "$hold_select",
        "Y": "$hold_select_n"
      }
    },
    {
      "name": "hold_next",
      "master": "NOR2x1",
      "pins": {
        "A": "$hold_select_n",
        "B": "new:config_reset_core",
        "Y": "$count_hold_next"
      }
    },
    {
      "name": "batch_enable",
      "master": "AO22x1",
      "pins": {
        "A1": "$count_hold_n",
        "A2": "pin:regs.counter[0].count_gate.gate/ENA",
        "B1": "new:config_reset_core",
        "Y": "$batch_enable"
      }
    },
    {
      "name": "count_keep",
      "master": "NAND2x1",
      "pins": {
        "A": "$count_hold",
        "B": "~new:config_reset_core",
        "Y": "$count_keep"
      }
    },
    {
      "name": "sample_enable_n",
      "master": "NAND2x1",
      "pins": {
        "A": "pin:regs.counter[2].count_gate.gate/ENA",
        "B": "$count_keep",
        "Y": "$sample_enable_n"
      }
    },
    {
      "name": "sample_enable",
      "master": "AOI22x1",
      "pins": {
        "A1": "$sample_enable_n",
        "A2": "$sample_enable_n",
        "B1": "$sample_enable_n",
        "B2": "$sample_enable_n",
        "Y": "$sample_enable"
      }
    },
    {
      "name": "drop_enable_n",
      "master": "NAND2x1",
      "pins": {
        "A": "pin:regs.counter[4].count_gate.gate/ENA",
        "B": "$count_keep",
        "Y": "$drop_enable_n"
      }
    },
    {
      "name": "drop_enable",
      "master": "NOR2x1",
      "pins": {
        "A": "$drop_enable_n",
        "B": "$drop_enable_n",
        "Y": "$drop_enable"
      }
    },
    {
      "name": "control_read",
      "master": "NOR2x1",
      "pins": {
        "A": "pin:eco_81942_set/Y",
        "B": "pin:eco_81952_set/Y",
        "Y": "$control_read"
      }
    },
    {
      "name": "read_bit1",
      "master": "AO22x1",
      "pins": {
        "A1": "$count_hold",
        "A2": "$control_read",
        "B1": "pin:regs.read_data[1]_reg/D",
        "Y": "$read_bit1"
      }
    }
  ],
  "reconnect": {
    "regs.counter[0].count_gate.gate/ENA": "$batch_enable",
    "regs.counter[1].count_gate.gate/ENA": "$batch_enable",
    "regs.counter[3].count_gate.gate/ENA": "$batch_enable",
    "regs.counter[2].count_gate.gate/ENA": "$sample_enable",
    "regs.counter[4].count_gate.gate/ENA": "$drop_enable",
    "regs.read_data[1]_reg/D": "$read_bit1"
  },
  "rewire": [
    {
      "cell": "driver:regs.counter[0].count_gate.gate/ENA",
      "pin": "B",
      "net": "~new:config_reset_core"
    },
    {
      "cell": "driver:regs.counter[2].count_gate.gate/ENA",
      "pin": "B",
      "net": "~new:config_reset_core"
    },
    {
      "cell": "driver:regs.counter[4].count_gate.gate/ENA",
      "pin": "B",
      "net": "~new:config_reset_core"
    }
  ],
  "focus": {
    "cfg_port.address[0]_reg": 0,
    "cfg_port.address[1]_reg": 0,
    "cfg_port.address[2]_reg": 1,
    "cfg_port.address[3]_reg": 0,
    "cfg_port.address[4]_reg": 0,
    "cfg_port.address[5]_reg": 0,
    "cfg_port.address[6]_reg": 1,
    "cfg_port.address[7]_reg": 0
  }
}
