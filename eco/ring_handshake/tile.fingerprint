# written by scripts/layout_fingerprint.py from build/eps_tile/final.def
components 63441 b2952e6af2d990a74d3587a56633c13ffd078634727cc2d61ec8c2d1162d8c44
nets 14646 ce3af9184f17fa79f51935837401ea145e02da419add882b8c19fde8212076d4
outline 1 8dcd450f9a1e7fe1f93fc4f1f8bb49dfb37e9c78c299b8f1639515e7ed70d8ec
pins 282 18211cb70fcbc76831f1af6b8a4390eb68750abbd4927e846ca644d2959fc41c
row 272 32f574091d92d04b4365682bae177f65d9bb1847320143da5a77e40a0107e500
specialnets 2 eea6f9d2fb51a4817f8bdf9a6ee5cf2707405dc3778a0e650bade72351839ca3
total 78676 d511a69b9cf1a06c91b3c21c71418cdec192a7a688789591c660dc339b26bfad
tracks 32 5352d9e69ca6bd652bcec45347dfdcdf9e78b415835458bf0248307e729ef544
wire_points 351741 -
