633ecace6f43fdda5fc191198a13d57f4a2fea81f58114c1a378d28a5a6a6a31  build/turin_mvdr/place/turin_mvdr.def
