0,/fakeregfile_128x64 + \([A-Z]*\) ( \([0-9]*\) \([0-9]*\) ) FN ;/s//fakeregfile_128x64 + \1 ( \2 \3 ) S ;/
