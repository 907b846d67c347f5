/^ wire /{
  i\ specparam hold_margin = 1;
  :rest
  n
  b rest
}
