# written by scripts/layout_fingerprint.py from build/eps_tile_1100/final.def
components 63466 00516a6c7eaec1cb3aff3a5f6cca5ab7fa3b7996ed8b6a19502124e66ace303a
nets 14935 610c2fe2663028d131b67f1250a5031dcd6af4fc890bb9227a0feacabf6b4b75
outline 1 a6c62b020abd8fdcaa1cb7e7d6fcf64bc41f0c20f59e84a3c3b7b455b600e4dd
pins 282 9e775f0b987bc3dbafc0a5e1484f92960d9537e9f9d89d8cd39097d6ba92539c
row 272 c755d2096d1c3def42e19d7ab125518916b749e4daefb9602424bf0154598514
specialnets 2 c7d2767c18b283488660a58c5513219918c661268e0c1dc798e3838071d947da
total 78990 f7d3ec1967612797ddde2af4468dc4ad13c7f3609df92138a5a346268ba3ce99
tracks 32 750afffe4e9f77bc496dfda0d42b948fd52ac297d61e85e22dcd2fcd849b445f
wire_points 361858 -
