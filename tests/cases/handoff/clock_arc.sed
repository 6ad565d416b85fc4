# ----------------------------------------------------------------------------
# clock_arc.sed : first min clock tree arc of a view set to 0.1 ns
# ----------------------------------------------------------------------------

# The hold space marks the first arc as done, so later arcs pass unchanged.
/timing_type : min_clock_tree_path;/{
  x
  /^done$/{
    x
    b
  }
  s/.*/done/
  x
  n
  n
  s/values("[^"]*")/values("0.10000")/
}
