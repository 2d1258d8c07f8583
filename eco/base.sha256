aca2ba3dab0bae60747cc3092cd7af51ce9f7462756c2cc6460305a8c4163dd8  build/turin_mvdr/final/turin_mvdr.def
