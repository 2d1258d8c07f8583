92429f525f92b8efa8c41da7bc59e0e834c745b796e6a5c7a44b88d0e9a23c8d  build/turin_mvdr/final/turin_mvdr.def
