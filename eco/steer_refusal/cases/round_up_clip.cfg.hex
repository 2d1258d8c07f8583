FFFFFFFF
00004000
00004000
00004000
00004000
00004000
00004000
00004000
00004000
00007FFF
A57E5A82
80010000
A57EA57E
00008001
5A82A57E
7FFF0000
5A825A82
00007FFF
80010000
00008001
7FFF0000
00007FFF
80010000
00008001
7FFF0000
00007FFF
7FFF0000
00008001
80010000
00007FFF
7FFF0000
00008001
80010000
00000001
