# written by scripts/layout_fingerprint.py from build/eps_top/5_3_eco.def
components 13841 892c6adf8dc1542647bc0bf2c1f53bc0adfc89dfea48a55031e90e22250629c6
nets 13548 0e1b49c13037c9c54563bdc951e003f97e868bde300f9fadd2c8cff4717a7340
outline 1 c21f593f63d0944d40c2451f70b149964e563dfec72ca539ddae4c67d1bd1f64
pins 389 61ee2a77c75646e1ed2e472d367ffab5fbebe445e9b41ef503b8d46e8996d02f
row 451 a646cdb79da5fd22ed51a617ad00aad39bd0a2d9ae033c2ec3e9df417cafb844
specialnets 2 a9532cad76de223ca319834933f599de6309dfce8be241c2e0158a172cbb95e6
total 28264 62d7d146be98d99930ff15d6d947b7c6300a70b0c3401c199a3bfc957d1561f3
tracks 32 83f2abb2af0ea3152768b3b2c691ee0fdc21856d8bc63e7626eae9d9e25ac43a
wire_points 487342 -
