00023FFF
D2BE2D41
BFFDFFFF
D2BCD2BE
0004C005
2D3FD2C0
4000FFFE
2D412D42
FFFF4004
BFFDFFFF
0000BFFB
40020000
00013FFF
C003FFFE
FFFEC001
40020000
FFFF4000
40000000
FFFEBFFD
C0020000
00004001
4000FFFE
0003C001
C0000002
00004000
00014001
00014002
FFFE3FFE
FFFD4001
00023FFF
00024001
00014000
0FFE0FFE
0FFF0FFE
