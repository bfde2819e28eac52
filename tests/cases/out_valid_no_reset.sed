# out_valid loses its asynchronous reset, so it stays unknown until the first flush
/if (!link_reset_n) begin/,/end else/{
    /out_valid <= 1'b0;/d
}
