# Keep the net on the controller gate's GATE pin
/ \\u_mbist\.u_test_gate\.u_cell /,/;/{
  /\.GATE(/{
    h
    s/.*\.GATE(\([^)]*\)).*/\1/
    x
  }
}

# Move the GATE pin of the next collar gate onto that net
/ \\u_\(sample_mem\.u_smp\|ir\|jd_port\.u_comb\|jd_port\.u_corr\)_\?collar[01]\?\.u_test_gate\.u_cell /,/;/{
  /\.GATE(/{
    G
    s/\.GATE([^)]*)\(.*\)\n\(..*\)$/.GATE(\2)\1/
    t moved
    s/\n$//
    b
    :moved
    x
    s/.*//
    x
  }
}
