[power]
sources.VDD = [["M9", 4.540, 6.675], ["M9", 4.540, 11.675], ["M9", 4.540, 16.675], ["M9", 10.540, 6.675], ["M9", 10.540, 11.675], ["M9", 10.540, 16.675], ["M9", 16.540, 6.675], ["M9", 16.540, 11.675], ["M9", 16.540, 16.675], ["M9", 58.540, 6.675], ["M9", 58.540, 11.675], ["M9", 58.540, 16.675], ["M9", 64.540, 6.675], ["M9", 64.540, 11.675], ["M9", 64.540, 16.675], ["M9", 106.540, 6.675], ["M9", 106.540, 11.675], ["M9", 106.540, 16.675], ["M9", 112.540, 6.675], ["M9", 112.540, 11.675], ["M9", 112.540, 16.675], ["M9", 118.540, 6.675], ["M9", 118.540, 11.675], ["M9", 118.540, 16.675], ["M9", 154.540, 6.675], ["M9", 154.540, 11.675], ["M9", 154.540, 16.675], ["M9", 160.540, 6.675], ["M9", 160.540, 11.675], ["M9", 160.540, 16.675], ["M9", 166.540, 6.675], ["M9", 166.540, 11.675], ["M9", 166.540, 16.675], ["M9", 4.540, 56.675], ["M9", 4.540, 61.675], ["M9", 4.540, 66.675], ["M9", 10.540, 56.675], ["M9", 10.540, 61.675], ["M9", 10.540, 66.675], ["M9", 16.540, 56.675], ["M9", 16.540, 61.675], ["M9", 16.540, 66.675], ["M9", 58.540, 56.675], ["M9", 58.540, 61.675], ["M9", 58.540, 66.675], ["M9", 64.540, 56.675], ["M9", 64.540, 61.675], ["M9", 64.540, 66.675], ["M9", 106.540, 56.675], ["M9", 106.540, 61.675], ["M9", 106.540, 66.675], ["M9", 112.540, 56.675], ["M9", 112.540, 61.675], ["M9", 112.540, 66.675], ["M9", 118.540, 56.675], ["M9", 118.540, 61.675], ["M9", 118.540, 66.675], ["M9", 154.540, 56.675], ["M9", 154.540, 61.675], ["M9", 154.540, 66.675], ["M9", 160.540, 56.675], ["M9", 160.540, 61.675], ["M9", 160.540, 66.675], ["M9", 166.540, 56.675], ["M9", 166.540, 61.675], ["M9", 166.540, 66.675], ["M9", 4.540, 106.675], ["M9", 4.540, 111.675], ["M9", 4.540, 116.675], ["M9", 10.540, 106.675], ["M9", 10.540, 111.675], ["M9", 10.540, 116.675], ["M9", 16.540, 106.675], ["M9", 16.540, 111.675], ["M9", 16.540, 116.675], ["M9", 58.540, 106.675], ["M9", 58.540, 111.675], ["M9", 58.540, 116.675], ["M9", 64.540, 106.675], ["M9", 64.540, 111.675], ["M9", 64.540, 116.675], ["M9", 106.540, 106.675], ["M9", 106.540, 111.675], ["M9", 106.540, 116.675], ["M9", 112.540, 106.675], ["M9", 112.540, 111.675], ["M9", 112.540, 116.675], ["M9", 118.540, 106.675], ["M9", 118.540, 111.675], ["M9", 118.540, 116.675], ["M9", 154.540, 106.675], ["M9", 154.540, 111.675], ["M9", 154.540, 116.675], ["M9", 160.540, 106.675], ["M9", 160.540, 111.675], ["M9", 160.540, 116.675], ["M9", 166.540, 106.675], ["M9", 166.540, 111.675], ["M9", 166.540, 116.675], ["M9", 4.540, 156.675], ["M9", 4.540, 161.675], ["M9", 4.540, 166.675], ["M9", 10.540, 156.675], ["M9", 10.540, 161.675], ["M9", 10.540, 166.675], ["M9", 16.540, 156.675], ["M9", 16.540, 161.675], ["M9", 16.540, 166.675], ["M9", 58.540, 156.675], ["M9", 58.540, 161.675], ["M9", 58.540, 166.675], ["M9", 64.540, 156.675], ["M9", 64.540, 161.675], ["M9", 64.540, 166.675], ["M9", 106.540, 156.675], ["M9", 106.540, 161.675], ["M9", 106.540, 166.675], ["M9", 112.540, 156.675], ["M9", 112.540, 161.675], ["M9", 112.540, 166.675], ["M9", 118.540, 156.675], ["M9", 118.540, 161.675], ["M9", 118.540, 166.675], ["M9", 154.540, 156.675], ["M9", 154.540, 161.675], ["M9", 154.540, 166.675], ["M9", 160.540, 156.675], ["M9", 160.540, 161.675], ["M9", 160.540, 166.675], ["M9", 166.540, 156.675], ["M9", 166.540, 161.675], ["M9", 166.540, 166.675], ["M9", 4.540, 206.675], ["M9", 4.540, 211.675], ["M9", 4.540, 216.675], ["M9", 10.540, 206.675], ["M9", 10.540, 211.675], ["M9", 10.540, 216.675], ["M9", 16.540, 206.675], ["M9", 16.540, 211.675], ["M9", 16.540, 216.675], ["M9", 58.540, 206.675], ["M9", 58.540, 211.675], ["M9", 58.540, 216.675], ["M9", 64.540, 206.675], ["M9", 64.540, 211.675], ["M9", 64.540, 216.675], ["M9", 106.540, 206.675], ["M9", 106.540, 211.675], ["M9", 106.540, 216.675], ["M9", 112.540, 206.675], ["M9", 112.540, 211.675], ["M9", 112.540, 216.675], ["M9", 118.540, 206.675], ["M9", 118.540, 211.675], ["M9", 118.540, 216.675], ["M9", 154.540, 206.675], ["M9", 154.540, 211.675], ["M9", 154.540, 216.675], ["M9", 160.540, 206.675], ["M9", 160.540, 211.675], ["M9", 160.540, 216.675], ["M9", 166.540, 206.675], ["M9", 166.540, 211.675], ["M9", 166.540, 216.675], ["M9", 4.540, 256.675], ["M9", 4.540, 261.675], ["M9", 4.540, 266.675], ["M9", 10.540, 256.675], ["M9", 10.540, 261.675], ["M9", 10.540, 266.675], ["M9", 16.540, 256.675], ["M9", 16.540, 261.675], ["M9", 16.540, 266.675], ["M9", 58.540, 256.675], ["M9", 58.540, 261.675], ["M9", 58.540, 266.675], ["M9", 64.540, 256.675], ["M9", 64.540, 261.675], ["M9", 64.540, 266.675], ["M9", 106.540, 256.675], ["M9", 106.540, 261.675], ["M9", 106.540, 266.675], ["M9", 112.540, 256.675], ["M9", 112.540, 261.675], ["M9", 112.540, 266.675], ["M9", 118.540, 256.675], ["M9", 118.540, 261.675], ["M9", 118.540, 266.675], ["M9", 154.540, 256.675], ["M9", 154.540, 261.675], ["M9", 154.540, 266.675], ["M9", 160.540, 256.675], ["M9", 160.540, 261.675], ["M9", 160.540, 266.675], ["M9", 166.540, 256.675], ["M9", 166.540, 261.675], ["M9", 166.540, 266.675]]
sources.VSS = [["M9", 31.540, 31.675], ["M9", 31.540, 36.675], ["M9", 31.540, 41.675], ["M9", 37.540, 31.675], ["M9", 37.540, 36.675], ["M9", 37.540, 41.675], ["M9", 43.540, 31.675], ["M9", 43.540, 36.675], ["M9", 43.540, 41.675], ["M9", 79.540, 31.675], ["M9", 79.540, 36.675], ["M9", 79.540, 41.675], ["M9", 85.540, 31.675], ["M9", 85.540, 36.675], ["M9", 85.540, 41.675], ["M9", 91.540, 31.675], ["M9", 91.540, 36.675], ["M9", 91.540, 41.675], ["M9", 133.540, 31.675], ["M9", 133.540, 36.675], ["M9", 133.540, 41.675], ["M9", 139.540, 31.675], ["M9", 139.540, 36.675], ["M9", 139.540, 41.675], ["M9", 181.540, 31.675], ["M9", 181.540, 36.675], ["M9", 181.540, 41.675], ["M9", 187.540, 31.675], ["M9", 187.540, 36.675], ["M9", 187.540, 41.675], ["M9", 193.540, 31.675], ["M9", 193.540, 36.675], ["M9", 193.540, 41.675], ["M9", 31.540, 81.675], ["M9", 31.540, 86.675], ["M9", 31.540, 91.675], ["M9", 37.540, 81.675], ["M9", 37.540, 86.675], ["M9", 37.540, 91.675], ["M9", 43.540, 81.675], ["M9", 43.540, 86.675], ["M9", 43.540, 91.675], ["M9", 79.540, 81.675], ["M9", 79.540, 86.675], ["M9", 79.540, 91.675], ["M9", 85.540, 81.675], ["M9", 85.540, 86.675], ["M9", 85.540, 91.675], ["M9", 91.540, 81.675], ["M9", 91.540, 86.675], ["M9", 91.540, 91.675], ["M9", 133.540, 81.675], ["M9", 133.540, 86.675], ["M9", 133.540, 91.675], ["M9", 139.540, 81.675], ["M9", 139.540, 86.675], ["M9", 139.540, 91.675], ["M9", 181.540, 81.675], ["M9", 181.540, 86.675], ["M9", 181.540, 91.675], ["M9", 187.540, 81.675], ["M9", 187.540, 86.675], ["M9", 187.540, 91.675], ["M9", 193.540, 81.675], ["M9", 193.540, 86.675], ["M9", 193.540, 91.675], ["M9", 31.540, 131.675], ["M9", 31.540, 136.675], ["M9", 31.540, 141.675], ["M9", 37.540, 131.675], ["M9", 37.540, 136.675], ["M9", 37.540, 141.675], ["M9", 43.540, 131.675], ["M9", 43.540, 136.675], ["M9", 43.540, 141.675], ["M9", 79.540, 131.675], ["M9", 79.540, 136.675], ["M9", 79.540, 141.675], ["M9", 85.540, 131.675], ["M9", 85.540, 136.675], ["M9", 85.540, 141.675], ["M9", 91.540, 131.675], ["M9", 91.540, 136.675], ["M9", 91.540, 141.675], ["M9", 133.540, 131.675], ["M9", 133.540, 136.675], ["M9", 133.540, 141.675], ["M9", 139.540, 131.675], ["M9", 139.540, 136.675], ["M9", 139.540, 141.675], ["M9", 181.540, 131.675], ["M9", 181.540, 136.675], ["M9", 181.540, 141.675], ["M9", 187.540, 131.675], ["M9", 187.540, 136.675], ["M9", 187.540, 141.675], ["M9", 193.540, 131.675], ["M9", 193.540, 136.675], ["M9", 193.540, 141.675], ["M9", 31.540, 181.675], ["M9", 31.540, 186.675], ["M9", 31.540, 191.675], ["M9", 37.540, 181.675], ["M9", 37.540, 186.675], ["M9", 37.540, 191.675], ["M9", 43.540, 181.675], ["M9", 43.540, 186.675], ["M9", 43.540, 191.675], ["M9", 79.540, 181.675], ["M9", 79.540, 186.675], ["M9", 79.540, 191.675], ["M9", 85.540, 181.675], ["M9", 85.540, 186.675], ["M9", 85.540, 191.675], ["M9", 91.540, 181.675], ["M9", 91.540, 186.675], ["M9", 91.540, 191.675], ["M9", 133.540, 181.675], ["M9", 133.540, 186.675], ["M9", 133.540, 191.675], ["M9", 139.540, 181.675], ["M9", 139.540, 186.675], ["M9", 139.540, 191.675], ["M9", 181.540, 181.675], ["M9", 181.540, 186.675], ["M9", 181.540, 191.675], ["M9", 187.540, 181.675], ["M9", 187.540, 186.675], ["M9", 187.540, 191.675], ["M9", 193.540, 181.675], ["M9", 193.540, 186.675], ["M9", 193.540, 191.675], ["M9", 31.540, 231.675], ["M9", 31.540, 236.675], ["M9", 31.540, 241.675], ["M9", 37.540, 231.675], ["M9", 37.540, 236.675], ["M9", 37.540, 241.675], ["M9", 43.540, 231.675], ["M9", 43.540, 236.675], ["M9", 43.540, 241.675], ["M9", 79.540, 231.675], ["M9", 79.540, 236.675], ["M9", 79.540, 241.675], ["M9", 85.540, 231.675], ["M9", 85.540, 236.675], ["M9", 85.540, 241.675], ["M9", 91.540, 231.675], ["M9", 91.540, 236.675], ["M9", 91.540, 241.675], ["M9", 133.540, 231.675], ["M9", 133.540, 236.675], ["M9", 133.540, 241.675], ["M9", 139.540, 231.675], ["M9", 139.540, 236.675], ["M9", 139.540, 241.675], ["M9", 181.540, 231.675], ["M9", 181.540, 236.675], ["M9", 181.540, 241.675], ["M9", 187.540, 231.675], ["M9", 187.540, 236.675], ["M9", 187.540, 241.675], ["M9", 193.540, 231.675], ["M9", 193.540, 236.675], ["M9", 193.540, 241.675], ["M9", 31.540, 281.675], ["M9", 31.540, 286.675], ["M9", 31.540, 291.675], ["M9", 37.540, 281.675], ["M9", 37.540, 286.675], ["M9", 37.540, 291.675], ["M9", 43.540, 281.675], ["M9", 43.540, 286.675], ["M9", 43.540, 291.675], ["M9", 79.540, 281.675], ["M9", 79.540, 286.675], ["M9", 79.540, 291.675], ["M9", 85.540, 281.675], ["M9", 85.540, 286.675], ["M9", 85.540, 291.675], ["M9", 91.540, 281.675], ["M9", 91.540, 286.675], ["M9", 91.540, 291.675], ["M9", 133.540, 281.675], ["M9", 133.540, 286.675], ["M9", 133.540, 291.675], ["M9", 139.540, 281.675], ["M9", 139.540, 286.675], ["M9", 139.540, 291.675], ["M9", 181.540, 281.675], ["M9", 181.540, 286.675], ["M9", 181.540, 291.675], ["M9", 187.540, 281.675], ["M9", 187.540, 286.675], ["M9", 187.540, 291.675], ["M9", 193.540, 281.675], ["M9", 193.540, 286.675], ["M9", 193.540, 291.675]]
