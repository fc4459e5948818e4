288067fe70947f0764e570efe6f70d89fc77306fe204a4280dabf371839bbdc4  build/layout/6_final.def
