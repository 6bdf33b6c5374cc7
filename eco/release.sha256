182c8995539933393c775970cc83e0ed5e552b275dc8f594c47a55f83d767cda  build/tile/tpg_tile.def
4c77a42e87dcc812fdae8457fe63e2403e985d0713b495b760dee8874e0614ac  build/tile/tpg_tile.gds
cfad839d3de14ffb22742045c5f1fb08f1e6c2bddac959879a3be0a57ed11dd3  build/top/tpg_top.def
806beb0ab110e63f912e5b024d2b83ded45dfd2218a681d9a417e4a32017cc06  build/top/tpg_top.gds
