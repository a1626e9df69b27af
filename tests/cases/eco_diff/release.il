# Mapped design of the small case as release 1.1 maps it: a top and one child module
autoidx 10
attribute \top 1
module \top
  wire input 1 \a
  wire input 2 \b
  wire output 3 \y
  wire \n
  cell \AND2x2_ASAP7_75t_R \g1
    connect \A \a
    connect \B \b
    connect \Y \n
  end
  cell \sub$top.u_sub \u_sub
    connect \a \n
    connect \y \y
  end
end
module \sub$top.u_sub
  wire input 1 \a
  wire output 2 \y
  cell \INVx1_ASAP7_75t_R \release_g2
    connect \A \a
    connect \Y \y
  end
end
