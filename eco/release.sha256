6cd61b2bd0c7919f7ae434bff76c432600273f03f06f2c47ad512a779b493c5b  build/tile/tpg_tile.def
d5e32d8410995600bde1148073ef50f8421f62d4b859063a977fabcf6221d0e5  build/tile/tpg_tile.gds
1ed992991df0f3128ef4eb6d8109c131764bfc312a5d7ecd7d4764a05d652162  build/top/tpg_top.def
0e8cf7b269601136ed806ab8029e3b4f4e8a17ee6c86713c29c2bcec8a83b336  build/top/tpg_top.gds
