00004001
00013FFF
00003FFE
00014000
00004000
FFFE4000
00003FFE
00004000
00024001
D2BF2D3F
BFFD0000
D2BBD2BD
0002C003
2D41D2BB
40020004
2D432D41
00044000
BFFF0001
0002BFFF
3FFE0002
FFFE4000
BFFE0002
0000C001
40000002
FFFD4000
3FFF0001
FFFFBFFF
C0010002
00004001
40040000
FFFEC004
C001FFFF
0FFE0FFF
0FFE0FFE
