# written by scripts/layout_fingerprint.py from build/eps_top_1100/final.def
components 147505 329563914b0130cc0ba57f546b6316fa2cdc441c8a2ef7625611c0628d76df94
nets 13838 8497c10d8fa7c34f3c0baf82f174df075dc48e25cd600993165f1eb9a12256f9
outline 1 abeded1ce348282b9be43369220b1fbe99fb71e4af716e863266f6a8f046ca72
pins 389 3cf82377651d8714394c288394156aefb660d2cbc28fbcae27593d052fb2fc6f
row 451 858ff45fdf07f64367d8e47cce38b7c3f92cf553113dc220577d82615ef26274
specialnets 2 67d3518f2dfdfb7b8ded422d77802f3c8b39bf82dde7acbf0d614852d47a55bb
total 162218 f3e84a91b3793470952d3c680219eb7be8553c44cfd688d79bc1e8c2bfaa9ea1
tracks 32 1132e1374558043667ff36d96c1a85b8b404d4bbac677a8eb14526879588f362
wire_points 483562 -
