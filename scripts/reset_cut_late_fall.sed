/^  always_ff @(posedge hclk) begin$/{
N
/\n    hresetn_registered <= hresetn;$/{
i\
  logic hresetn_before;\
\
  always_ff @(posedge hclk)\
    hresetn_before <= hresetn;\

s/\n    hresetn_registered <= hresetn;$/\n    hresetn_registered <= hresetn | hresetn_before;/
}
}
