5dd5ba3a7a00ff2072696a960014fed76e685bba85f3613a85a1d765e59b3990  build/tpg_top/final.def
285a6ff9322f6a0f18acac081505081a169e782dc21b4ce769715838222e8b18  build/tpg_top/final.gds
