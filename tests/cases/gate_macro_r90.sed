# the first bank macro turned by a quarter
0,/ fakeregfile_128x64 + FIXED ( \([0-9]*\) \([0-9]*\) ) F\{0,1\}[NS] ;/s// fakeregfile_128x64 + FIXED ( \1 \2 ) E ;/
