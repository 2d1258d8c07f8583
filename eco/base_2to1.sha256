1c52a8d0fa184e4f4072cf0f8cb9b22367d1ed7be43d92b22896baf087d57f51  build/turin_mvdr_2to1/final/turin_mvdr.def
