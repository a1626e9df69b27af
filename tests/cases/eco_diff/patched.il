# Mapped design of the small case after a change to the top: OR in place of AND; the child mapped otherwise
autoidx 20
attribute \top 1
module \top
  wire input 1 \a
  wire input 2 \b
  wire output 3 \y
  wire \n
  cell \OR2x2_ASAP7_75t_R \g1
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
  cell \INVx2_ASAP7_75t_R \patched_g2
    connect \A \a
    connect \Y \y
  end
end
