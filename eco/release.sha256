182c8995539933393c775970cc83e0ed5e552b275dc8f594c47a55f83d767cda  build/tile/tpg_tile.def
4c77a42e87dcc812fdae8457fe63e2403e985d0713b495b760dee8874e0614ac  build/tile/tpg_tile.gds
36c3cba35af48e542861c6a551e028d8eaefd6b1e8baf4e02cb50e387ae45970  build/top/tpg_top.def
80f01af0e6aa387a7ea32fe26060d3aa3c6ab562819cff6d5cc71fb0e417c347  build/top/tpg_top.gds
