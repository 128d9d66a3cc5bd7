# Remove spare cluster 40, its cells and its tie nets
/^ *- spare_40_[a-z0-9_]* sg13g2_/d
/^ *- spare_40_tie_[0-3] /{
  :more
  /;$/!{
    N
    b more
  }
  d
}
