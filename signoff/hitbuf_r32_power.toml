[power]
sources.VDD = [["M9", 10.540, 3.110], ["M9", 10.540, 8.110], ["M9", 10.540, 13.110], ["M9", 16.540, 3.110], ["M9", 16.540, 8.110], ["M9", 16.540, 13.110], ["M9", 58.540, 3.110], ["M9", 58.540, 8.110], ["M9", 58.540, 13.110], ["M9", 64.540, 3.110], ["M9", 64.540, 8.110], ["M9", 64.540, 13.110], ["M9", 70.540, 3.110], ["M9", 70.540, 8.110], ["M9", 70.540, 13.110], ["M9", 106.540, 3.110], ["M9", 106.540, 8.110], ["M9", 106.540, 13.110], ["M9", 112.540, 3.110], ["M9", 112.540, 8.110], ["M9", 112.540, 13.110], ["M9", 118.540, 3.110], ["M9", 118.540, 8.110], ["M9", 118.540, 13.110], ["M9", 160.540, 3.110], ["M9", 160.540, 8.110], ["M9", 160.540, 13.110], ["M9", 166.540, 3.110], ["M9", 166.540, 8.110], ["M9", 166.540, 13.110], ["M9", 10.540, 53.110], ["M9", 10.540, 58.110], ["M9", 10.540, 63.110], ["M9", 16.540, 53.110], ["M9", 16.540, 58.110], ["M9", 16.540, 63.110], ["M9", 58.540, 53.110], ["M9", 58.540, 58.110], ["M9", 58.540, 63.110], ["M9", 64.540, 53.110], ["M9", 64.540, 58.110], ["M9", 64.540, 63.110], ["M9", 70.540, 53.110], ["M9", 70.540, 58.110], ["M9", 70.540, 63.110], ["M9", 106.540, 53.110], ["M9", 106.540, 58.110], ["M9", 106.540, 63.110], ["M9", 112.540, 53.110], ["M9", 112.540, 58.110], ["M9", 112.540, 63.110], ["M9", 118.540, 53.110], ["M9", 118.540, 58.110], ["M9", 118.540, 63.110], ["M9", 160.540, 53.110], ["M9", 160.540, 58.110], ["M9", 160.540, 63.110], ["M9", 166.540, 53.110], ["M9", 166.540, 58.110], ["M9", 166.540, 63.110], ["M9", 10.540, 103.110], ["M9", 10.540, 108.110], ["M9", 10.540, 113.110], ["M9", 16.540, 103.110], ["M9", 16.540, 108.110], ["M9", 16.540, 113.110], ["M9", 58.540, 103.110], ["M9", 58.540, 108.110], ["M9", 58.540, 113.110], ["M9", 64.540, 103.110], ["M9", 64.540, 108.110], ["M9", 64.540, 113.110], ["M9", 70.540, 103.110], ["M9", 70.540, 108.110], ["M9", 70.540, 113.110], ["M9", 106.540, 103.110], ["M9", 106.540, 108.110], ["M9", 106.540, 113.110], ["M9", 112.540, 103.110], ["M9", 112.540, 108.110], ["M9", 112.540, 113.110], ["M9", 118.540, 103.110], ["M9", 118.540, 108.110], ["M9", 118.540, 113.110], ["M9", 160.540, 103.110], ["M9", 160.540, 108.110], ["M9", 160.540, 113.110], ["M9", 166.540, 103.110], ["M9", 166.540, 108.110], ["M9", 166.540, 113.110], ["M9", 10.540, 153.110], ["M9", 10.540, 158.110], ["M9", 10.540, 163.110], ["M9", 16.540, 153.110], ["M9", 16.540, 158.110], ["M9", 16.540, 163.110], ["M9", 58.540, 153.110], ["M9", 58.540, 158.110], ["M9", 58.540, 163.110], ["M9", 64.540, 153.110], ["M9", 64.540, 158.110], ["M9", 64.540, 163.110], ["M9", 70.540, 153.110], ["M9", 70.540, 158.110], ["M9", 70.540, 163.110], ["M9", 106.540, 153.110], ["M9", 106.540, 158.110], ["M9", 106.540, 163.110], ["M9", 112.540, 153.110], ["M9", 112.540, 158.110], ["M9", 112.540, 163.110], ["M9", 118.540, 153.110], ["M9", 118.540, 158.110], ["M9", 118.540, 163.110], ["M9", 160.540, 153.110], ["M9", 160.540, 158.110], ["M9", 160.540, 163.110], ["M9", 166.540, 153.110], ["M9", 166.540, 158.110], ["M9", 166.540, 163.110], ["M9", 10.540, 203.110], ["M9", 10.540, 208.110], ["M9", 10.540, 213.110], ["M9", 16.540, 203.110], ["M9", 16.540, 208.110], ["M9", 16.540, 213.110], ["M9", 58.540, 203.110], ["M9", 58.540, 208.110], ["M9", 58.540, 213.110], ["M9", 64.540, 203.110], ["M9", 64.540, 208.110], ["M9", 64.540, 213.110], ["M9", 70.540, 203.110], ["M9", 70.540, 208.110], ["M9", 70.540, 213.110], ["M9", 106.540, 203.110], ["M9", 106.540, 208.110], ["M9", 106.540, 213.110], ["M9", 112.540, 203.110], ["M9", 112.540, 208.110], ["M9", 112.540, 213.110], ["M9", 118.540, 203.110], ["M9", 118.540, 208.110], ["M9", 118.540, 213.110], ["M9", 160.540, 203.110], ["M9", 160.540, 208.110], ["M9", 160.540, 213.110], ["M9", 166.540, 203.110], ["M9", 166.540, 208.110], ["M9", 166.540, 213.110], ["M9", 10.540, 253.110], ["M9", 10.540, 258.110], ["M9", 10.540, 263.110], ["M9", 16.540, 253.110], ["M9", 16.540, 258.110], ["M9", 16.540, 263.110], ["M9", 58.540, 253.110], ["M9", 58.540, 258.110], ["M9", 58.540, 263.110], ["M9", 64.540, 253.110], ["M9", 64.540, 258.110], ["M9", 64.540, 263.110], ["M9", 70.540, 253.110], ["M9", 70.540, 258.110], ["M9", 70.540, 263.110], ["M9", 106.540, 253.110], ["M9", 106.540, 258.110], ["M9", 106.540, 263.110], ["M9", 112.540, 253.110], ["M9", 112.540, 258.110], ["M9", 112.540, 263.110], ["M9", 118.540, 253.110], ["M9", 118.540, 258.110], ["M9", 118.540, 263.110], ["M9", 160.540, 253.110], ["M9", 160.540, 258.110], ["M9", 160.540, 263.110], ["M9", 166.540, 253.110], ["M9", 166.540, 258.110], ["M9", 166.540, 263.110]]
sources.VSS = [["M9", 7.540, 28.110], ["M9", 7.540, 33.110], ["M9", 7.540, 38.110], ["M9", 13.540, 28.110], ["M9", 13.540, 33.110], ["M9", 13.540, 38.110], ["M9", 19.540, 28.110], ["M9", 19.540, 33.110], ["M9", 19.540, 38.110], ["M9", 61.540, 28.110], ["M9", 61.540, 33.110], ["M9", 61.540, 38.110], ["M9", 67.540, 28.110], ["M9", 67.540, 33.110], ["M9", 67.540, 38.110], ["M9", 109.540, 28.110], ["M9", 109.540, 33.110], ["M9", 109.540, 38.110], ["M9", 115.540, 28.110], ["M9", 115.540, 33.110], ["M9", 115.540, 38.110], ["M9", 121.540, 28.110], ["M9", 121.540, 33.110], ["M9", 121.540, 38.110], ["M9", 157.540, 28.110], ["M9", 157.540, 33.110], ["M9", 157.540, 38.110], ["M9", 163.540, 28.110], ["M9", 163.540, 33.110], ["M9", 163.540, 38.110], ["M9", 169.540, 28.110], ["M9", 169.540, 33.110], ["M9", 169.540, 38.110], ["M9", 7.540, 78.110], ["M9", 7.540, 83.110], ["M9", 7.540, 88.110], ["M9", 13.540, 78.110], ["M9", 13.540, 83.110], ["M9", 13.540, 88.110], ["M9", 19.540, 78.110], ["M9", 19.540, 83.110], ["M9", 19.540, 88.110], ["M9", 61.540, 78.110], ["M9", 61.540, 83.110], ["M9", 61.540, 88.110], ["M9", 67.540, 78.110], ["M9", 67.540, 83.110], ["M9", 67.540, 88.110], ["M9", 109.540, 78.110], ["M9", 109.540, 83.110], ["M9", 109.540, 88.110], ["M9", 115.540, 78.110], ["M9", 115.540, 83.110], ["M9", 115.540, 88.110], ["M9", 121.540, 78.110], ["M9", 121.540, 83.110], ["M9", 121.540, 88.110], ["M9", 157.540, 78.110], ["M9", 157.540, 83.110], ["M9", 157.540, 88.110], ["M9", 163.540, 78.110], ["M9", 163.540, 83.110], ["M9", 163.540, 88.110], ["M9", 169.540, 78.110], ["M9", 169.540, 83.110], ["M9", 169.540, 88.110], ["M9", 7.540, 128.110], ["M9", 7.540, 133.110], ["M9", 7.540, 138.110], ["M9", 13.540, 128.110], ["M9", 13.540, 133.110], ["M9", 13.540, 138.110], ["M9", 19.540, 128.110], ["M9", 19.540, 133.110], ["M9", 19.540, 138.110], ["M9", 61.540, 128.110], ["M9", 61.540, 133.110], ["M9", 61.540, 138.110], ["M9", 67.540, 128.110], ["M9", 67.540, 133.110], ["M9", 67.540, 138.110], ["M9", 109.540, 128.110], ["M9", 109.540, 133.110], ["M9", 109.540, 138.110], ["M9", 115.540, 128.110], ["M9", 115.540, 133.110], ["M9", 115.540, 138.110], ["M9", 121.540, 128.110], ["M9", 121.540, 133.110], ["M9", 121.540, 138.110], ["M9", 157.540, 128.110], ["M9", 157.540, 133.110], ["M9", 157.540, 138.110], ["M9", 163.540, 128.110], ["M9", 163.540, 133.110], ["M9", 163.540, 138.110], ["M9", 169.540, 128.110], ["M9", 169.540, 133.110], ["M9", 169.540, 138.110], ["M9", 7.540, 178.110], ["M9", 7.540, 183.110], ["M9", 7.540, 188.110], ["M9", 13.540, 178.110], ["M9", 13.540, 183.110], ["M9", 13.540, 188.110], ["M9", 19.540, 178.110], ["M9", 19.540, 183.110], ["M9", 19.540, 188.110], ["M9", 61.540, 178.110], ["M9", 61.540, 183.110], ["M9", 61.540, 188.110], ["M9", 67.540, 178.110], ["M9", 67.540, 183.110], ["M9", 67.540, 188.110], ["M9", 109.540, 178.110], ["M9", 109.540, 183.110], ["M9", 109.540, 188.110], ["M9", 115.540, 178.110], ["M9", 115.540, 183.110], ["M9", 115.540, 188.110], ["M9", 121.540, 178.110], ["M9", 121.540, 183.110], ["M9", 121.540, 188.110], ["M9", 157.540, 178.110], ["M9", 157.540, 183.110], ["M9", 157.540, 188.110], ["M9", 163.540, 178.110], ["M9", 163.540, 183.110], ["M9", 163.540, 188.110], ["M9", 169.540, 178.110], ["M9", 169.540, 183.110], ["M9", 169.540, 188.110], ["M9", 7.540, 228.110], ["M9", 7.540, 233.110], ["M9", 7.540, 238.110], ["M9", 13.540, 228.110], ["M9", 13.540, 233.110], ["M9", 13.540, 238.110], ["M9", 19.540, 228.110], ["M9", 19.540, 233.110], ["M9", 19.540, 238.110], ["M9", 61.540, 228.110], ["M9", 61.540, 233.110], ["M9", 61.540, 238.110], ["M9", 67.540, 228.110], ["M9", 67.540, 233.110], ["M9", 67.540, 238.110], ["M9", 109.540, 228.110], ["M9", 109.540, 233.110], ["M9", 109.540, 238.110], ["M9", 115.540, 228.110], ["M9", 115.540, 233.110], ["M9", 115.540, 238.110], ["M9", 121.540, 228.110], ["M9", 121.540, 233.110], ["M9", 121.540, 238.110], ["M9", 157.540, 228.110], ["M9", 157.540, 233.110], ["M9", 157.540, 238.110], ["M9", 163.540, 228.110], ["M9", 163.540, 233.110], ["M9", 163.540, 238.110], ["M9", 169.540, 228.110], ["M9", 169.540, 233.110], ["M9", 169.540, 238.110]]
