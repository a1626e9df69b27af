# 1 GHz speed grade: stages in build/1ghz
