9ddff0b8ee985846d62e9e1f1074c227c5667d7f27c29cea859d29ac4ad440d2  13_vt.def
