# 32-ray derivative: the release's any-hit partition is placed as it is, from the release's build
set released_partitions {hitbuf_anyhit}
