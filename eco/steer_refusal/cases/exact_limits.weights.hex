00003FFF
00013FFF
FFFF4005
00014001
FFFE3FFE
00024000
00004000
FFFF4001
FFFF4001
D2BC2D42
C0020000
D2BDD2BE
0000C000
2D42D2BE
40000001
2D422D41
00024000
BFFE0000
0001BFFE
3FFE0003
00024000
C002FFFD
FFFFBFFE
4000FFFE
FFFE4000
40010000
FFFFBFFE
C0010002
FFFE4000
3FFEFFFD
0001C000
C0020000
0FFE0FFF
0FFE0FFE
