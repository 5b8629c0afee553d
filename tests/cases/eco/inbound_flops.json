{
  "remove": [],
  "nets": ["eco_seen_d", "eco_seen_n", "eco_pair_n", "eco_pair_d", "eco_pair_qn"],
  "cells": [
    {"name": "eco_u1", "master": "AND2x2_ASAP7_75t_L", "conns": {"A": "_000843_", "B": "_000875_", "Y": "eco_seen_d"}},
    {"name": "eco_u2", "master": "NAND2xp5_ASAP7_75t_L", "conns": {"A": "_000881_", "B": "_000882_", "Y": "eco_pair_n"}},
    {"name": "eco_u3", "master": "INVx1_ASAP7_75t_L", "conns": {"A": "eco_pair_n", "Y": "eco_pair_d"}}
  ],
  "flops": [
    {"name": "u_inbound.eco_seen_q$_DFF_P_", "master": "DFFHQNx1_ASAP7_75t_L",
     "conns": {"D": "eco_seen_d", "QN": "eco_seen_n"}, "clock": "clk_core"},
    {"name": "u_inbound.eco_pair_q[0]$_DFF_P_", "master": "DFFHQNx1_ASAP7_75t_L",
     "conns": {"D": "eco_pair_d", "QN": "eco_pair_qn"}, "clock": "clk_core"}
  ],
  "reconnect": [
    {"inst": "spare_03_nor_0", "pin": "A", "net": "eco_seen_n"}
  ]
}
