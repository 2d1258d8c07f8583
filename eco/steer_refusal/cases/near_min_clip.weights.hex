00003FFE
00024000
FFFF4001
FFFE4000
FFFF4002
00014000
00023FFE
00004003
00024001
D2C12D42
C000FFFE
D2BED2BE
FFFEC001
2D42D2BB
3FFD0001
2D3F2D46
00024000
C003FFFF
FFFFC000
40000001
00013FFF
BFFE0000
0003BFFF
3FFE0000
FFFE4002
3FFEFFFE
FFFEBFFF
BFFEFFFF
00024001
40020001
0003C002
C0010001
0FFE0FFF
0FFE0FFE
