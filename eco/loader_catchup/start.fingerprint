# written by scripts/layout_fingerprint.py from build/eco_ring/6_timing.def
components 13835 c21087db48a6fc3162bbe0a712f23eb77190bd72bb2dcc8ba395a0ca83517e3b
nets 13547 fb16d1f09c841a040c07b31eaffc0fb088f6eaf4533f77265e01729d75d6db99
outline 1 c21f593f63d0944d40c2451f70b149964e563dfec72ca539ddae4c67d1bd1f64
pins 389 61ee2a77c75646e1ed2e472d367ffab5fbebe445e9b41ef503b8d46e8996d02f
row 451 a646cdb79da5fd22ed51a617ad00aad39bd0a2d9ae033c2ec3e9df417cafb844
specialnets 2 a9532cad76de223ca319834933f599de6309dfce8be241c2e0158a172cbb95e6
total 28257 f83f69941876ad402fca77fc29b8d82b04733a21d5156ca87c1f3ba2d31f22dd
tracks 32 83f2abb2af0ea3152768b3b2c691ee0fdc21856d8bc63e7626eae9d9e25ac43a
wire_points 489494 -
